=============================================
Run r14: release candidate from a clean clone
=============================================

1 Runs
======

Run r14 is the first run of the whole chain from a clean clone with an
empty build folder, by the command below at 8 threads, given three times
(section 6)::

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record

It started at commit 29f139d, whose RTL holds the block count's increment
ready in a register (run r12's setup path, section 7). Make redoes a stage
when the content of its inputs changes (flow/flow.mk), so the run went on
from the first stage whose inputs a later commit changed, as listed below.

==================  ========  =========================================
Stages              Commit    Note
==================  ========  =========================================
synthesis to        29f139d   built once; no later commit changes their
detailed routing              inputs
antenna, first try  29f139d   stopped by hand: 1,539 router markers
                              (section 2)
antenna             0a1b07d   redone in two tries: access point retry,
                              marker check
clock balance and   c8b5ec0   the ECO setup pass's dont-use list
the ECO passes                (59bdb26) and the overflow of the ECO's
                              incremental global route (c8b5ec0)
==================  ========  =========================================

The stage times at 8 threads were: global placement 1,467 s, repair 483,
clock tree 89, clock repair 63, hold repair 35, scan hold 30, global routing
909, detailed routing 2,130 (no marker), antenna 1,557 (the try that
finished), clock balance 1,528, ECO setup 1,035, ECO hold 540, ECO scan
hold 56, final 43.
Global routing read -0.420 ns of setup at ss after its repair (run r12:
-0.551) and +0.285 ns of hold.

2 The first antenna try
=======================

In round 0 of the first try the router stopped in the middle of its first
iteration with DRT-1231 (u_estimator.taps_q[827]/RESET_B without an access
point), at 1,539 markers. The stage removed that pin's net's wires and
routed again in the same session, as the ECO passes also did. The second
route started at 4,814 markers and ended at 1,539 (1,301 shorts, 234
spacing) after 64 iterations, the count at which the first had stopped, and
the stage went on into the clock balance pass with those markers, since the
stage only recorded them. The run was stopped by hand.

Two changes followed (commit 0a1b07d): a pin without an access point now
puts its net on the stage's access list and stops the stage, and the stage
recipe starts it again (at most five tries), routing the listed nets whole;
and a detailed route that ends with a marker stops the stage. The antenna
stage then ran again (0a1b07d). Its first try met DRT-1231 on the same pin,
listed net33490 and stopped; the second routed 618 nets again in round 0
(the 617 of the first try and the listed net) and ended every route with no
marker.

.. code-block:: text

   round    nets  diodes   decap rerouted opened  markers
   0          54      87     429      618      4        0
   1           3       3      20       26      0        0

   0 nets over the ratio after 2 rounds

3 Chain after the antenna stage
===============================

The clock balance pass put in 456 clock buffers (widest branch deficit at ss
0.693 -> 0.289 ns, 2 open nets routed again whole). The ECO setup pass moved
setup at ss from -0.019 to +0.001 ns (916 -> 344 pins over slew or load in
its own view, 85 cells, 1 open net routed again whole). The hold pass moved
hold at ff from -0.009 to +0.027 ns, the scan hold pass found nothing to
repair, and the final stage and the GDS followed.

4 Sign-off
==========

Make had read its Makefile at commit 0a1b07d, so the sign-off command ran
with the --record flag of that file. Its pending rows were those of commit
a17b33c, pulled before the command started (run r13's rows; the rows were
brought to this run's figures afterwards, with the same keys).

The verdict line reads SIGNOFF OPEN: 27 checks pass, antenna and electrical
are open, frozen, rebuilt, levels and faults have nothing to judge, and
record wrote runs/signoff.csv. DRC took about 40 minutes. The verdict lines
are in runs/excerpts/r14_signoff.txt.

========================================  ==========  ==========  ==========
Figure                                    r12         r13         r14
========================================  ==========  ==========  ==========
Setup at ss, ns                           -0.330      0.000       +0.004
Worst hold, ns                            +0.016      +0.002      +0.027
clk_smp insertion at ss, ns               4.219       4.230       4.190
clk_blk insertion at ss, ns               4.185       4.245       4.201
clk_eq insertion at ss, ns                3.972       4.184       4.139
Worst skew in a domain at ss, ns          0.663       0.300       0.278
Crossing skew at ss, ns                   0.304       0.303       0.244
Slew misses at ss / tt / ff, pins         936/48/34   437/0/0     332/8/0
Load misses (every corner)                1           0           1
Antenna nets                              56          2           9
Power, mW (estimate)                      145.4       146.9       146.1
Cell area, um2                            935,275     939,029     936,653
========================================  ==========  ==========  ==========

Setup, hold and removal pass in both modes at every corner. The worst slew
at ss and the 8 pins at tt are the inputs of the band trunks' first stages,
clock_north_trunk_1 and its parallel copies (1.23 ns at ss, 0.82 ns at tt),
which one clkbuf_16 root and its parallel copy drive over the west column.
The SRAM output u_chan.u_macro/dout1[0] is over its load at every corner
(50.14 fF against 27.56 at ss). The 9 antenna nets are all on buffers that
the clock balance pass (6) and the ECO setup pass (3) put in after the
antenna stage. The rtl check proves all but 560 of 32,785 compare points,
which rest on 20,000 random cycles.

5 Own checks
============

The sign-off command's make (Makefile of 0a1b07d) ran the own checks without
-k and stopped at the failing clock report at ss; ``make -k signoff-checks``
of commit c43db8f then ran them all on the same build.

==================================  ==================================================
Check                               Result
==================================  ==================================================
clock reports, six                  fail at ss (insertion), pass at tt and ff
crossing skew report                pass, worst 0.244 ns at ss (clk_smp to clk_eq)
floorplan and scan check            12 of 12 pass, starting utilization 44.94%
regeneration loop                   pass, 70 clk_smp cycles in 101 blocks
reset simulation                    pass on the synthesized and final netlists
clock phase simulation              pass in 6 cases on both netlists
scan shift                          pass, 8 chains, 10,699 flops, no SRAM selected
==================================  ==================================================

===========  ===============  ===============  ===============  ===============
Corner       clk_smp          clk_blk          clk_eq           scan skew
             insertion, skew  insertion, skew  insertion, skew
===========  ===============  ===============  ===============  ===============
ss           4.190, 0.244     4.201, 0.276     4.139, 0.216     0.278
tt           2.429, 0.180     2.430, 0.190     2.355, 0.115     0.191
ff           1.622, 0.120     1.622, 0.134     1.563, 0.070     0.134
===========  ===============  ===============  ===============  ===============

At ss the trunk takes 2.60 to 3.16 ns and the local part 0.84 to 1.44 ns.
The excerpts are runs/excerpts/r14_clock_*.rpt and
runs/excerpts/r14_crossing_skew.rpt.

6 Why this is not release 1.0
=============================

The run is from a clean clone with an empty build folder, but not from one
commit: it went on through four commits (section 1), the first antenna try
was stopped by hand, and the own checks ran in a second make. Every stage's
inputs are those of commit c43db8f, since make redoes a stage whose input
content changes, but no single ``make signoff`` of one commit gave this
result. ``make handoff`` then ran on this build (368 s, commit c43db8f):
every view was written and read back with no failure
(runs/excerpts/r14_handoff.rpt), the netlist read with each corner's SPEF giving setup
+0.004 ns at ss and hold +0.027 ns at ff in func mode, as the sign-off did.
The release is to be cut from one run of one commit.

7 Setup path of run r12
=======================

Run r12 missed setup by 0.330 ns on blocks_started[11] to [15]: the count
compare that decides a block's start ran on into the carry chain of the
16-bit block count. The sequencer now keeps blocks_next, which always reads
blocks_started + 1 (an assertion checks it), and start only selects it. The
bench (16 of 16), the unit tests, coverage and mutants passed on the changed
RTL before the run; the sign-off's equivalence of RTL and netlists runs in
this run's sign-off.
