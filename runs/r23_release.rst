===========================================
Run r23: release 1.2
===========================================

1 Run
=====

Run r23 is release 1.2: ``make signoff`` and ``make handoff`` of commit
825f325 in a clean clone that started with an empty build folder::

   git clone <main> stint_fde && cd stint_fde
   make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
   make signoff NUM_CORES=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record
   make handoff NUM_CORES=8

Commit 825f325 holds the spine per band (flow/clock_spine.tcl) and the flow
of run r22's seventh attempt; the commits after 1a41302 change documents and
records only. No file of the clone was changed by hand, and the folder
beside the clone held a copy of the locked limits, so the lock check ran.

The first ``make signoff`` built every flow stage, from the clone to the
GDS, in 6 h 8 min at 8 threads; run r24 ran beside it at 4 threads for the
first 4.6 hours. Its sign-off command then ran and had passed 27 checks when
the end of the session stopped it, about 90 minutes in, during DRC. The
second ``make signoff``, in the same clone at the start of the next
session, found every stage up to date (the stages are stamped by their
inputs' content) and ran no stage again: it ran the whole sign-off command,
at 14 threads, and then the own checks; from the sign-off command's
31st minute the planted bad inputs (section 6) ran beside it at 4 threads. It took
7,545 s (2 h 6 min: 91 min for the sign-off command, 35 for the own
checks) and ended with exit status 2, since the own clock report fails at ss
(section 4). ``make handoff`` then took 784 s and ended with status
0. A clean-clone make signoff of the spine thus needs about 6 h 8
min to the GDS and about 2 h 6 min more for the sign-off command and
own checks, more than one session allows in one go.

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

The second invocation's sign-off command printed (notes left out; the
whole output with its notes is runs/excerpts/r23_signoff.txt)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  crossings    7 of 7 items passed, 334 s
   PASS  antenna      1 of 1 items passed, 342 s
   PASS  mutants      2 of 2 items passed, 468 s
   PASS  grid         7 of 7 items passed, 548 s
   PASS  parasitics   3 of 3 items passed, 610 s
   PASS  electrical   19 of 19 items passed, 613 s
   PASS  slack        48 of 48 items passed, 629 s
   PASS  corners      12 of 12 items passed, 685 s
   PASS  gatesim      24 of 24 items passed, 745 s
   PASS  exceptions   3 of 3 items passed, 899 s
   PASS  clocks       19 of 19 items passed, 899 s
   PASS  constrained  19 of 19 items passed, 899 s
   PASS  equiv        6 of 6 items passed, 901 s
   PASS  sdc          21 of 21 items passed, 901 s
   PASS  macros       15 of 15 items passed, 905 s
   PASS  placement    4 of 4 items passed, 908 s
   PASS  power        4 of 4 items passed, 1069 s
   PASS  routing      6 of 6 items passed, 1191 s
   PASS  ir           2 of 2 items passed, 1353 s
   PASS  rtl          7 of 7 items passed, 1695 s
   PASS  lvs          12 of 12 items passed, 2554 s
   PASS  drc          3 of 3 items passed, 5437 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stint_fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   figures: bench_block_cycles=2048 bench_steady_start_ns=1.578e+05
      bench_steady_end_ns=3.114e+05 synth_cells=95166 die_area_um2=5.2224e+06
      core_area_um2=5.0918e+06 cell_area_um2=9.3292e+05
      wire_length_um=3.83e+06 power_mw=144.86 period_ns=12.5
      setup_slack_ns=0.000409 hold_slack_ns=0.031163 timed_endpoints=52727
      exceptions=11 excepted_endpoints=286 max_delays_ns=12.5

The verdict is SIGNOFF PASS: 29 checks pass, with no pin over slew or load
and no net over the antenna ratio at any corner, DRC with no marker (236
rules; the SRAMs as black boxes, density not checked) and LVS clean. The
record check wrote the 16 figures to runs/signoff.csv. DRC took 5,437 s
(run r18's whole DRC: 2,379 s). Setup at ss is met with 0.4 ps to spare
(setup_slack_ns 0.000409), hold by 0.031 ns at ff. The mutant check caught
29 of 30 and 18 of 20 in control logic, with survivors 4, 102 and 110, as in
run r21. Coverage is 99.08% of lines and 98.18% of branches. Static IR drop
is 0.045% on VDD and 0.052% on VSS at 144.9 mW (estimates: the SRAMs have
typical views only). The rtl comparison rests on random cycles for 561 of
32,785 compare points. The synthesized netlist counts 95,166 cells
(synth_cells), as in release 1.1. The worst clock-pin slew at tt is 103 ps.
The first invocation's checks that reported before it was stopped gave
the same verdicts.

3 Figures against release 1.1
=============================

Insertion is counted from the pin for both runs (release 1.1's from
run r18's report less the pin arrival that run r19 read on the same tree).

========================================  ============  ============
Figure                                    r18 (1.1)     r23 (1.2)
========================================  ============  ============
clk_smp insertion at ss, ns               3.701         3.511
clk_blk insertion at ss, ns               3.655         3.498
clk_eq insertion at ss, ns                3.647         3.464
clk_smp insertion at tt / ff, ns          2.116/1.418   1.968/1.310
Worst skew in a domain at ss, ns          0.334         0.330
Crossing skew at ss, ns                   0.264         0.207
Slew and load misses                      0             0
Antenna nets                              0             0
Setup slack at ss, ns                     +0.065        +0.0004
Hold slack (ff), ns                       +0.048        +0.031
Power at tt, mW (estimate)                146.0         144.9
Cell area, um2                            940,940       932,918
Wire length, m                            3.871         3.830
========================================  ============  ============

4 Own checks
============

The own checks ran in the second ``make signoff`` of the release clone,
after its sign-off command, at NUM_CORES=8. They took about 2,080 s and the
target ended with status 2, since the clock report fails at ss. Every other
own check passed. A second clone of the same commit had run the same
targets on a copy of this build (``make -k signoff-checks NUM_CORES=4``,
1,209 s) in the session before; the six clock reports and the crossing skew
report of both are the same byte for byte.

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

``make handoff NUM_CORES=8`` in the release clone, after the second ``make
signoff``, ran no stage again. It wrote the GDS, the abstract LEF, the
netlist, SPEF at ss, tt and ff, Liberty of both modes at each corner (each
in a session of its own with one corner loaded), the SDC of both modes and
the crossing skew report into build/flow/handoff, and its read-back
passed. It took 784 s.

The read-back found 180 abstract signal pins for the netlist's 180 ports, an
antenna area on each of the 171 connected pins, and a label on each of the
182 pin shapes of the abstract in the GDS (runs/excerpts/r23_handoff.rpt).
In OpenSTA the netlist with each corner's SPEF gave setup 0.000 ns at ss
and hold +0.031 ns at ff in functional mode. The fast views' delays are
0.32 to 0.40 times the slow ones, with 158 arcs in functional and 162 in
scan mode at every corner. The views equal those that the second clone
wrote from its copy of the build in the session before, byte for byte for
the netlist, LEF, Liberty, SDC and crossing report, and for the SPEF except
their date line; the two GDS files differ in 2,700 bytes, which were not
looked into further (GDS cell headers carry time stamps).

6 Planted bad inputs
====================

tests/checks/bad_inputs.sh ran on a copy of this run's build and hand-off
folder at 4 threads, twice (runs/checks_bad_inputs.rst, sections 7 and 8).
The first run, of commit 825f325's script, was stopped with the session
after 35 of 38 cases, 32 of them seen; its three misses came from one weak
plant (a clkbuf_1 at a south tap raised skew at tt only to 0.596 ns). The
second run, of commit 339991b's script, which plants a clkdlybuf4s50_1
there, saw all 38 cases fail as expected (4,268 s, exit status 0).

7 Release 1.2
=============

Release 1.2 is commit 825f325, tagged release-1.2. Its verdict is SIGNOFF
PASS. Every own check passes except the clock report at ss, which fails on
clk_smp's insertion delay, 3.511 ns from the pin against 3.5 ns (release
1.1: 3.701 ns): the one target of the specification that stays missed,
which signoff/pending lists. The README table and status, the integration
notes' clock figures, runs/signoff.csv, the runs table, the excerpts
r23_* and the routed picture (runs/layout_routed.png, drawn from this run's
final DEF with scripts/layout_picture.py) are brought to this run.

8 Not run or open
=================

- clk_smp's insertion delay at ss stays over its limit by 0.011 ns
  (section 4), after four tree designs (runs r10, r12, r17 and r20 to r23).
- Setup at ss is met with 0.4 ps to spare (0.000 ns in OpenSTA on the
  hand-off views): the ECO setup pass ended at 0.000 ns on its own
  extraction.
- The release was made by two invocations of ``make signoff`` in one clone:
  the first was stopped in the sign-off command's DRC by the end of a
  session, the second rebuilt no stage. A clean-clone make signoff of the
  spine in one go takes about 8 h at 8 threads (6 h 8 min to the GDS beside
  another run, then about 2 h of sign-off command and own checks), more
  than a session allows.
- DRC took 5,437 s, against 2,379 s for release 1.1. Its slowest
  operation, read from the deck's log, was the li spacing rule li.3 (deck
  line 504, 1,798 s on a flat layer), then the li enclosure of licon (493
  s); why they took longer than in release 1.1 was not looked into.
- The antenna stage stops twice on DRT-1231 (a pin without an access point)
  and restarts; the cause in the pin access of those two flops was not
  looked into.
- The rtl comparison is not a proof for 561 compare points, and DRC did not
  check density or the SRAMs' insides, as the sign-off's notes state.
