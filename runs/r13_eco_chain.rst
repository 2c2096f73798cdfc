==========================================================
Run r13: the chain after detailed routing, on run r12
==========================================================

1 Runs
======

Run r13 takes run r12's detailed routing (RTL of commit 6c3dc4e, flow of
commits 60e5850 to 98f3ad4 up to that stage) through the stages that
follow it in the chain, which had not run on run r12: the antenna repair in
rounds, the clock balance pass and the three ECO passes, then the final
stage. Each stage ran by its script at 6 threads in a build folder of its
own, outside make, with the flow of these commits:

===============  ==========  ========  =======================================
Stage            Commit      Seconds   Note
===============  ==========  ========  =======================================
antenna          f0b3eb5     2,844     connectivity check after each round
clock_balance    f0b3eb5     1,817
eco_setup        59bdb26     1,421     weakest buffers kept from the repair
eco_hold         c8b5ec0     791       overflow of the incremental global
                                       route allowed
eco_scan         c8b5ec0     61        nothing to repair
final            c8b5ec0     49
===============  ==========  ========  =======================================

The ECO setup pass ran with the dont-use list set in flow/eco.tcl, which
commit 59bdb26 moved into flow/eco_setup.tcl before committing; the list and
the place where it takes effect (before any repair) are the same. Each
sign-off and own check of section 6 ran on the final database of this run
from a worktree of commit c8b5ec0 with run r12's RTL, with ``make -o
build/flow/final.odb``, so that make rebuilds nothing before the final
stage. This run is a development run of the chain: it is not built from a
clean clone, and its RTL is not the RTL of the release candidate (run
r14), which cuts run r12's setup path in the sequencer.

2 Antenna rounds and open clock nets
====================================

.. code-block:: text

   round    nets  diodes   decap rerouted opened  markers
   0          56      84     384      629     12        0
   1           4      13      16       64      1        0
   2           1       7       0       45      0        0

   0 nets over the ratio after 3 rounds

After round 0 the connectivity check of flow/reroute.tcl found 12 nets
open (eleven tap nets such as clock_tap_north_1_10_net, and the trunk net
clock_south_west_1_0_net)
and after round 1 one more (clock_tap_north_4_4_net), all without a router
marker. One rerouting of the open nets whole closed them each time. The same
check found 4 open clock nets after the clock balance pass and 1 after the
ECO setup pass, and closed them the same way.

3 Clock balance
===============

The pass read the branch means on extracted wires at ss as 3.480 to
4.240 ns (median 3.918) and put 549 clock buffers ahead of the gates of the
early branches, taking out 12,015 decap cells around them and routing 5,550
nets again. The widest deficit against the slowest functional branch fell
from 0.760 to 0.284 ns.

4 ECO passes
============

========  ============  ============  ==========  ========================
Pass      Before, ns    After, ns     Electrical  Cells and nets
========  ============  ============  ==========  ========================
setup     -0.351 (ss)   0.000         929 -> 437  71 cells, 989 nets
hold      -0.001 (ff)   +0.002        0 -> 0      77 cells, 941 nets
scan      +0.002 (ff)   nothing to    0           -
                        repair
========  ============  ============  ==========  ========================

The electrical figure is the number of pins over slew or load in the pass's
own mode and corner, on its own extraction.

The first setup pass, with the full buffer list, reached the same slack and
437 pins over, but the repeaters that repair_design put on new nets were
clkbuf_1 and clkbuf_2 on nets of up to 0.5 mm: a net that the repair creates
has no parasitics until it is routed, so the repair sized the repeater for
its pin loads alone, and after extraction the worst slew was 2.67 ns and 3
outputs were over their load. With buf_1, buf_2, clkbuf_1 and clkbuf_2 kept
from the pass (flow/eco_setup.tcl) the worst slew at ss was 1.28 ns and no
output was over its load. The number of pins over slew did not fall: the
nets over it are long nets loaded by antenna diodes (up to 20 on one net),
whose far-end slew the driver-side repair does not see, and the inputs of the
trunk's first stages (1.09 to 1.10 ns at clock_north_trunk_1 and
clock_south_trunk_1, 0.78 to 0.80 ns at the root inverters of the bands),
which one clkbuf_16 root and its parallel copy drive over the west column.

The setup pass left 2 nets over the antenna ratio (its new buffers' nets),
which no later stage repairs, since the antenna stage runs before the ECO
passes.

The hold pass first stopped with GRT-0116 (congestion at the end of the
incremental global route). That route only guides the detailed router, so
its overflow is now allowed (commit c8b5ec0) and the detailed route, which
must end with no marker, decides; it ended with none.

5 Sign-off
==========

``make signoff-command SIGNOFF_FLAGS=--record`` at 6 threads (2,431 s,
DRC 2,360 s) gave SIGNOFF OPEN: 27 checks pass, antenna and electrical are
open, each in signoff/pending; frozen, rebuilt, levels and faults have
nothing to judge, and record wrote runs/signoff.csv. The verdict lines are
in runs/excerpts/r13_signoff.txt.

Slack now passes at every corner in both modes: setup at ss 0.000 ns (run
r12: -0.330), hold +0.002 ns at ff (run r12: +0.016). The ECO setup pass
repaired run r12's block-count path on the routed block; the RTL change of
run r14 removes it instead. The electrical misses are 437 pins over slew at
ss alone (run r12: 936 at ss, 48 at tt, 34 at ff, and one output over its
load; now none at tt or ff and none over load), worst 1.257 ns. The antenna
misses are the 2 nets of section 4 (run r12: 56). Power reads 146.9 mW and
static drop 0.05% (estimates, the SRAMs at 6 mW each); cell area
939,029 um2.

The clock balance pass brought the skew within every domain under its
limit; the insertion at ss is still over it (section 6).

6 Own checks
============

The own checks ran with ``make -k -o build/flow/final.odb`` (signoff-checks,
then each gate-level simulation by its own target).

==================================  ==================================================
Check                               Result
==================================  ==================================================
clock reports, six                  fail at ss (insertion), pass at tt and ff
crossing skew report                pass, worst 0.303 ns at ss (clk_smp to clk_eq)
floorplan and scan check            12 of 12 pass
regeneration loop                   pass, 70 clk_smp cycles in 101 blocks
reset simulation                    pass on the synthesized and final netlists
clock phase simulation              pass in 6 cases on both netlists
scan shift                          pass, 8 chains, 10,683 flops, no SRAM selected
==================================  ==================================================

The clock reports give the following, on extracted wires.

===========  ===============  ===============  ===============  ===============
Corner       clk_smp          clk_blk          clk_eq           scan skew
             insertion, skew  insertion, skew  insertion, skew
===========  ===============  ===============  ===============  ===============
ss           4.230, 0.272     4.245, 0.300     4.184, 0.209     0.300
tt           2.449, 0.188     2.453, 0.190     2.396, 0.124     0.191
ff           1.629, 0.123     1.634, 0.135     1.596, 0.081     0.135
===========  ===============  ===============  ===============  ===============

Against run r12 the skew at ss fell from 0.553 to 0.272 ns (clk_smp), 0.629
to 0.300 (clk_blk) and 0.663 to 0.300 (scan), and every skew passes at every
corner. The insertion at ss rose slightly, since the balance raises the
early branches towards the slowest: clk_smp 4.219 to 4.230 ns (limit 3.5),
clk_blk 4.185 to 4.245 (limit 4.0), and clk_eq 3.972 to 4.184, now over its
4.0 ns limit as well. At ss the trunk takes 2.57 to 3.12 ns and the local
part 0.92 to 1.50 ns. The excerpts are runs/excerpts/r13_clock_*.rpt and
runs/excerpts/r13_crossing_skew.rpt.

7 Not done
==========

- The run was not built from a clean clone, and its stages ran from three
  commits (table of section 1).
- The antenna stage runs before the ECO passes, so the two nets that the
  setup pass left over the ratio stay.
- The slew misses on diode-loaded nets and at the trunk's first stages are
  not repaired by any stage.
