===========================================
Run r23: clean-clone make signoff of main
===========================================

1 Run
=====

Run r23 was to be release 1.2: one ``make signoff`` of commit 825f325 from
a clean clone with an empty build folder, at 8 threads, followed by ``make
handoff``::

   git clone <main> stint_fde && cd stint_fde
   make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
   make handoff NUM_CORES=8

Commit 825f325 holds the spine per band (flow/clock_spine.tcl) and the flow
of run r22's seventh attempt; the commits after 1a41302 change documents and
records only. No file of the clone was changed during the run. The folder
beside the clone held a copy of the locked limits, so the lock check ran.
For its first 4.6 hours run r24 ran beside it at 4 threads. Once the final
stage was written, a second clone of the same commit took a copy of the
build folder (every database, stamp and view, no GDS and no hand-off
folder), ran ``make handoff NUM_CORES=4`` there (1,527 s, status 0, no
stage ran again) and then tests/checks/bad_inputs.sh on it (section 6).

The flow stages ran in 6 h 8 min, from the clone to the GDS. The sign-off
command then ran and had passed 27 checks when the end of the session
stopped it, about 90 minutes in, during DRC (section 2). Its own checks and
``make handoff`` did not run in this clone.

Stage times at 8 threads, in seconds:

=========================  =========  =========================  =========
Stage                      Time       Stage                      Time
=========================  =========  =========================  =========
synthesis                  about 210  detailed routing           4,055
floorplan to scan          55         antenna (third try)        2,495
global placement           2,673      clock balance              3,319
stitch, repair             772        ECO setup                  2,628
detailed placement         40         ECO resize                 1,435
clock tree, clock repair   411        ECO hold                   121
hold, scan hold            118        ECO scan hold              109
global routing             1,353      final                      99
=========================  =========  =========================  =========

The antenna stage stopped twice with DRT-1231 (a pin without an access
point) on u_estimator.taps_q[827]/RESET_B and then on
u_transform.u_output_tracker.out_index[6]/RESET_B, and the stage recipe
listed each net and started again, as in runs r17, r18 and r24. Global
placement ran beside run r24's antenna stage, which may explain its 2,673 s
against 1,626 s in run r18; detailed routing took 4,055 s against 2,201 s
for release 1.1's tree (run r22's 3,911 s for the spine).

The antenna rounds of the antenna stage, the clock balance and the ECO
setup pass left no net over the ratio (runs/excerpts/r23_antenna_rounds.rpt).
The clock balance put 384 clock buffers ahead of the early branches (widest
deficit -0.581 ns before, -0.277 ns after). The ECO setup pass started at
+0.001 ns with 810 pins over slew or load on extracted wires and ended at
0.000 ns with 48; the ECO resize pass ended at 0.000 ns with none. The ECO
hold and scan-hold passes found +0.031 ns at ff and nothing to repair.

2 Sign-off
==========

The sign-off command printed no verdict. Before it was stopped it had
printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  bench        16 of 16 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  crossings    7 of 7 items passed, 312 s
   PASS  antenna      1 of 1 items passed, 545 s
   PASS  grid         7 of 7 items passed, 589 s
   PASS  parasitics   3 of 3 items passed, 788 s
   PASS  electrical   19 of 19 items passed, 789 s
   PASS  slack        48 of 48 items passed, 794 s
   PASS  corners      12 of 12 items passed, 809 s
   PASS  placement    4 of 4 items passed, 826 s
   PASS  power        4 of 4 items passed, 851 s
   PASS  exceptions   3 of 3 items passed, 1171 s
   PASS  constrained  19 of 19 items passed, 1172 s
   PASS  clocks       19 of 19 items passed, 1172 s
   PASS  sdc          21 of 21 items passed, 1175 s
   PASS  macros       15 of 15 items passed, 1260 s
   PASS  routing      6 of 6 items passed, 1279 s
   PASS  gatesim      24 of 24 items passed, 1308 s
   PASS  equiv        6 of 6 items passed, 1355 s
   PASS  ir           2 of 2 items passed, 1361 s
   PASS  mutants      2 of 2 items passed, 1488 s
   PASS  rtl          7 of 7 items passed, 1817 s
   PASS  lvs          12 of 12 items passed, 2613 s

DRC and goals had not reported, so the record check wrote no
runs/signoff.csv and the figures line was not printed. DRC had run
sky130A_mr.drc (912 lines) to line 623, one of its operations taking 1,716
s; run r18's whole DRC took 2,379 s. The mutant check caught 29 of 30 and 18 of 20
in control logic, with survivors 4, 102 and 110, as in run r21. Static IR
drop is 0.04% on VDD and 0.05% on VSS (estimates: the SRAMs have typical
views only). The rtl comparison rests on random cycles for 561 of 32,785
compare points. The synthesis report counts 95,174 cells (release 1.1's
sign-off read 95,166).

3 Figures against release 1.1
=============================

Insertion is counted from the pin for both runs (release 1.1's from
run r18's report less the pin arrival that run r19 read on the same tree).

========================================  ============  ============
Figure                                    r18 (1.1)     r23 (main)
========================================  ============  ============
clk_smp insertion at ss, ns               3.701         3.511
clk_blk insertion at ss, ns               3.655         3.498
clk_eq insertion at ss, ns                3.647         3.464
clk_smp insertion at tt / ff, ns          2.116/1.418   1.968/1.310
Worst skew in a domain at ss, ns          0.334         0.330
Crossing skew at ss, ns                   0.264         0.207
Slew and load misses                      0             0
Antenna nets                              0             0
========================================  ============  ============

4 Own checks
============

The own checks of ``make signoff`` did not run in this clone. They ran in
the second clone, on the copied build, with ``make -k signoff-checks
NUM_CORES=4``, the same targets and command lines; the databases, netlists
and views were those of this run, the hand-off SPEF those that the second
clone extracted from them. They took 1,209 s and ended with status 2 (make
stops with an error), since the clock report fails at ss.

==================================  ==================================================
Check                               Result
==================================  ==================================================
clock reports, six                  fail at ss in functional mode (clk_smp
                                    insertion 3.511 ns), pass in scan mode at ss and
                                    in both modes at tt and ff
crossing skew report                pass, worst 0.207 ns at ss (clk_blk to clk_smp)
floorplan and scan check            12 of 12 pass
regeneration loop                   pass, 70 clk_smp cycles in 113 blocks
reset simulation                    pass on the synthesized and final netlists
clock phase simulation              pass in 6 cases on both netlists
scan shift                          pass, 8 chains, 10,699 flops, in three shifts
                                    with and without late branch gates, no SRAM
                                    selected
==================================  ==================================================

The clock report at ss reads, in part::

   pin          late_ns  early_ns   pins_pF   wire_pF
   clk_smp        0.209     0.188    0.0474    0.0120

   clock        flops early_min  late_max      mean      skew ins_lim skew_lim
   clk_smp       5115     2.844     3.511     3.355     0.291     3.5    0.60
   clk_blk       4233     2.884     3.498     3.364     0.264     4.0    0.60
   clk_eq        1159     2.868     3.464     3.338     0.217     4.0    0.60
   hclk           197     1.267     1.447     1.418     0.042       -    0.60

   clock       tapped trunk_min trunk_max local_min local_max late:trunk late:local
   clk_smp       5115     1.882     2.405     0.932     1.540     2.373     1.138

   FAIL
     clk_smp insertion 3.511 ns over 3.5 ns

The latest clk_smp register hangs off tap north 2 (trunk 2.373 ns, local
tree 1.138 ns). The clock balance before the ECO passes had raised every
functional branch's mean to the slowest one's, the macro branch of tap
north 3 at 3.707 ns through the driving cell (about 3.50 ns from the pin),
with 384 clock buffers; the registers of a branch spread around its mean,
and the latest ends 0.011 ns over the limit. At tt the latest register sees
1.968 ns and at ff 1.310 ns. The worst skew in a domain is 0.330 ns (scan
mode, ss) and across a crossing 0.207 ns (clk_blk to clk_smp, ss). The
excerpts are runs/excerpts/r23_clock_*.rpt and
runs/excerpts/r23_crossing_skew.rpt.

5 Hand-off
==========

``make handoff`` did not run in this clone. In the second clone, on the
copied build, it wrote the GDS, the abstract LEF, the netlist, SPEF at ss,
tt and ff, Liberty of both modes at each corner (each in a session of its
own with one corner loaded), the SDC of both modes and the crossing skew
report, and its read-back passed. These views are not release views, since
they were not written by the release clone's own command.

The read-back of the views that the second clone wrote from the same build
passed, with the checks added after release 1.1 now run on real views for
the first time: 180 abstract signal pins for the netlist's 180 ports, an
antenna area on each of the 171 connected pins, and a label on each of the
182 pin shapes of the abstract in the GDS (runs/excerpts/r23_handoff.rpt).
In OpenSTA the netlist with each corner's SPEF gave setup 0.000 ns at ss
and hold +0.031 ns at ff in functional mode. The fast views' delays are
0.32 to 0.40 times the slow ones, with 158 arcs in functional and 162 in
scan mode at every corner.

6 Planted bad inputs
====================

tests/checks/bad_inputs.sh of commit 825f325 ran on the second clone's
build and hand-off folder at 4 threads (runs/checks_bad_inputs.rst). Its
result is given there.

7 Release 1.2
=============

Release 1.2 is not made: the run has no sign-off verdict, and its own
checks and hand-off views came from a second clone. Release 1.1 (run r18)
stays the signed-off release. On main the one target of the specification
that stays missed is clk_smp's insertion delay at ss, 3.511 ns from the pin
against 3.5 ns (release 1.1: 3.701 ns), which the project's own clock report
checks and signoff/pending lists.

8 Not run or open
=================

- The sign-off command was stopped in DRC, so DRC and goals did not report
  and runs/signoff.csv was not written; the own checks and ``make
  handoff`` ran in a second clone on a copy of the build, not in the
  release clone.
- A clean-clone make signoff of the spine takes over 6 hours at 8 threads
  beside other runs (6 h 8 min to the GDS here, the sign-off command over
  90 minutes more), which leaves no room within one session for the own
  checks, the hand-off and the records after it.
- clk_smp's insertion delay at ss stays over its limit by 0.011 ns
  (section 4), after four tree designs (runs r10, r12, r17 and r20 to r23).
- Setup at ss is met with no margin (0.000 ns in OpenSTA on the hand-off
  views): the ECO setup pass ended at 0.000 ns on its own extraction.
- The rtl comparison is not a proof for 561 compare points, and DRC did not
  check density or the SRAMs' insides, as the sign-off's notes state.
