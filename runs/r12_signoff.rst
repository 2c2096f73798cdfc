=====================================================
Run r12: frozen RTL, band trunks and antenna repair
=====================================================

1 Runs
======

Run r12 is the first run of the frozen RTL (commit 6c3dc4e). It was built in
the working checkout, stage by stage with ``make NUM_CORES=8`` up to detailed
routing, from synthesis on, with the flow of commits 60e5850 to 98f3ad4:
the fixed outline, the trunk per band with parallel stages, smaller gate
groups, clock buffers for the balance, the SRAM output buffers and the
traced SRAM gate areas. The antenna stage ran the routed-block repair that
was then in the working tree (three rounds). The chain after it stopped in
the clock balance pass (section 3), so the final stage was run by its script
on the detailed routing database and the GDS written with the command of
flow/flow.mk. ``signoff run signoff/stint_fde.toml -j 10 --record`` judged
that database, and the project's own checks ran by their make targets on it.

Stage times at 8 threads are given in the table below.

=================  ==========  =================  ==========
Stage              Seconds     Stage              Seconds
=================  ==========  =================  ==========
global placement   1,780       global routing     929
repair             227         detailed routing   2,583
clock tree         125         antenna            1,844
clock repair       117         final              43
hold repair        43          scan hold          33
=================  ==========  =================  ==========

The repair stage buffered 134 SRAM outputs. Global routing read -0.551 ns of
setup at ss after its repair and +0.465 ns of hold. Detailed routing
converged with no marker:

.. code-block:: text

   Number of violations = 56972, 27677, ..., 4, 0

2 Clock tree
============

On placement estimates the slowest functional branch read 3.643 ns at ss
(branch means 2.772 to 3.674 ns, the hclk branch last), against 3.506 ns in
trial 9 of run r11. On extracted wires the branch means read 3.441 to
4.103 ns. The clock reports of the final database give the following.

===========  ===============  ===============  ===============  ===============
Corner       clk_smp          clk_blk          clk_eq           scan skew
             insertion, skew  insertion, skew  insertion, skew
===========  ===============  ===============  ===============  ===============
ss           4.219, 0.553     4.185, 0.629     3.972, 0.317     0.663
tt           2.445, 0.346     2.424, 0.395     2.287, 0.188     0.416
ff           1.631, 0.231     1.623, 0.274     1.525, 0.115     0.283
===========  ===============  ===============  ===============  ===============

At ss the trunk (pin to tap output) takes 2.56 to 3.11 ns and the local part
0.84 to 1.22 ns. The trunk is 1.1 to 1.6 ns over its 1.5 ns budget, so the
insertion limit of clk_smp is still missed by 0.72 ns. Against run r10 the
insertion at ss fell from 4.423 to 4.219 ns (clk_smp) and from 4.141 to
3.972 ns (clk_eq, now within its limit), and the skew in clk_blk from 0.642
to 0.629 ns. The crossing skew report passes in both modes at all corners,
worst 0.304 ns at ss (clk_blk to clk_smp), against 0.396 ns in run r10.

Extraction reads the tree 0.4 to 0.5 ns slower than the placement estimate
of flow/tree_rc.tcl, which was fitted to run r09's single-stage trunk. The
balance at the tree stage therefore aims too low, and the estimate has to be
fitted again to the band trunks.

3 Antenna stage and the ECO passes
==================================

The routed-block repair cleared every antenna net in three rounds without a
router marker:

.. code-block:: text

   round    nets  diodes   decap rerouted  markers
   0          56      84     384      690        0
   1           3      12      10       61        0
   2           1       7       0       46        0

   0 nets over the ratio after 3 rounds

The clock balance pass on that database inserted 382 clock buffers and
stopped in detailed routing with DRT-0206 (checkConnectivity). A first
sign-off of the final stage on the antenna database then failed parasitics:
14 nets had partial parasitics, all of them outputs of tap drivers
(clock_tap_north_1_10_net and others). In the extracted net of
clock_tap_north_1_10 the driver reaches only a stub, while the same net
extracted from the detailed routing database is whole. The rerouting of the
antenna rounds therefore opened nets that it had not been asked to route,
probably where the clock nets' double-width wires met the rerouted ones
after their rule was dropped. The cause is not found.

The final stage of run r12 therefore reads the detailed routing database, as
in run r10. The antenna repair after routing, the clock balance on extracted
wires and the repair passes did not take part in this sign-off.

4 Sign-off
==========

The verdict line reads SIGNOFF OPEN: 26 checks pass, among them structure
and equiv with the trunk's parallel drivers listed, parasitics, routing, rtl,
lvs, drc (2,332 s, SRAMs as black boxes, density not checked), clocks,
gatesim and crossings, and power reads 145.4 mW with 0.05% of static drop
(estimates, the SRAMs at 6 mW each). Open, each in signoff/pending, are
antenna (56 nets, none into an SRAM input, worst ratio 4160.5 on met4),
electrical (936 pins over slew at ss, 48 at tt, 34 at ff, and one output at
396.9 fF against 353.4 fF) and slack (-0.330 ns on 5 endpoints). The verdict
lines are in runs/excerpts/r12_signoff.txt and the figures in
runs/signoff.csv.

The slack miss is a new path, not the feeder's tap read, which the frozen
RTL removed: the count compare of the sequencer into the increment of the
16-bit block counter (u_sequencer.count[13] to blocks_started[14]), 11.7 ns
of logic at ss, with its capture register 0.28 ns earlier in the tree than
its launch register. Hold and removal pass everywhere. The sign-off's worst hold figure is
+0.016 ns, and the worst register-to-register hold path is +0.079 ns in scan
mode at ff.

The figures against run r10 are listed below.

========================================  ==========  ==========
Figure                                    r10         r12
========================================  ==========  ==========
Setup at ss, ns                           -0.344      -0.330
Endpoints missing setup                   1           5
Worst hold, ns                            +0.085      +0.016
clk_smp insertion at ss, ns               4.423       4.219
clk_blk skew at ss, ns                    0.642       0.629
Scan skew at ss, ns                       0.642       0.663
Crossing skew at ss, ns                   0.396       0.304
Slew misses at ss / tt / ff, pins         935/157/46  936/48/34
Capacitance misses at ss, pins            3           1
SRAM output over its load                 1           0
Antenna nets (into SRAM inputs)           59 (10)     56 (0)
========================================  ==========  ==========

5 Own checks
============

Every project script ran on the final database with ``make -k -o
build/flow/final.odb -o build/flow/stint_fde.gds`` (the option keeps make
from rebuilding the chain that stopped) and the results are listed below.

==================================  ==================================================
Check                               Result
==================================  ==================================================
clock reports, six                  fail at ss (section 2), pass at tt and ff
crossing skew report                pass, worst 0.304 ns at ss
floorplan and scan check            12 of 12 pass, starting utilization 44.93%
regeneration loop                   pass, 70 clk_smp cycles in 101 blocks
reset simulation                    pass on the synthesized and final netlists
clock phase simulation              pass in 6 cases on both netlists
scan shift                          pass, 8 chains, 10,683 flops, no SRAM selected
hand-off views and read-back        pass, after the abstract and netlist were written
                                    again from this final database
==================================  ==================================================

The first read-back failed on 68 partly annotated drivers, because the
abstract LEF and netlist had been written from the earlier final database
(on the antenna stage) and make, told not to remake that database, kept
them. They were deleted and written again.

6 Not done
==========

The run was built in a working checkout from several commits, with the
antenna stage's script uncommitted at the time, and not by one ``make
signoff`` from a clean clone. The ECO passes and the clock balance pass did
not run on it. The balance pass was run once on run r10's antenna stage
(1,995 s, 462 buffers, routed clean) and not on a band-trunk tree.
