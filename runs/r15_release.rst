==========================
Run r15: release 1.0
==========================

1 Run
=====

Run r15 is release 1.0: one ``make signoff`` and then one ``make handoff``
of commit 64d3238, from a clean clone with an empty build folder, at 8
threads::

   git clone <main> stint_fde && cd stint_fde
   make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
   make handoff NUM_CORES=8

Commit 64d3238 holds the inputs of every stage of run r14 (commit c43db8f and
records after it), so this run repeats run r14 in one command. No file of
the clone was changed during the run. The folder beside the clone held a
copy of the locked limits, so the lock check ran.

The make run took 14,390 s (4 h 0 min) and ended with exit status
2 (make stops with an error), since the own clock report fails (section 4); ``make handoff``
took 354 s and ended with status 0.

Stage times at 8 threads: synthesis about 2 minutes, floorplan to scan
27 s, global placement 1,591 s, stitch 17, repair 548, detailed placement
29, clock tree 105, clock repair 68, hold repair 38, scan hold 38, global
routing 988, detailed routing 2,140 (no marker), antenna 1,535 (the second try), clock
balance 1,544, ECO setup 1,059, ECO hold 565, ECO scan hold 82, final
59. The antenna stage's first try stopped about 7 minutes in with
DRT-1231 on u_estimator.taps_q[827]/RESET_B, listed net33490 and was started
again by the stage recipe, as in run r14; the second try routed with no
marker. The sign-off command took about 40 minutes (06:16 to 06:56), of which DRC about 38, and the own checks about 17 minutes after it.

The flow logs that were compared give run r14's figures: the antenna rounds
(54 and 3 nets, 0 left), the clock balance (456 buffers, 4,770 nets routed
again, the same two open nets routed again whole) and the ECO setup pass
(-0.019 to +0.001 ns, 916 to 344 pins over slew or load in its own view, 85
cells).

2 Sign-off
==========

The verdict line reads::

   SIGNOFF OPEN stint_fde (not signed off): 27 passed; open: antenna,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

The antenna check finds 9 nets over the ratio and the electrical check 332
pins over slew at ss, 8 at tt and one SRAM output over its load at every
corner, all under the pending rows of commit 64d3238. The figures line and
runs/signoff.csv equal run r14's to the last digit (setup +0.004388 ns,
hold +0.027373 ns, cell area 9.3665e+05 um2, power 146.12 mW).

The verdict lines are in runs/excerpts/r15_signoff.txt, and the record check
wrote runs/signoff.csv.

3 Figures against the closure run
=================================

Run r14 is the last closure run. Run r15 gives the same figures in every
report compared: the sign-off figures line, runs/signoff.csv, the six clock
reports, the crossing skew report and the hand-off read-back (apart from
its run times).

========================================  ==========  ==========
Figure                                    r14         r15
========================================  ==========  ==========
Setup at ss, ns                           +0.004      +0.004
Worst hold, ns                            +0.027      +0.027
clk_smp insertion at ss, ns               4.190       4.190
clk_blk insertion at ss, ns               4.201       4.201
clk_eq insertion at ss, ns                4.139       4.139
Worst skew in a domain at ss, ns          0.278       0.278
Crossing skew at ss, ns                   0.244       0.244
Slew misses at ss / tt / ff, pins         332/8/0     332/8/0
Load misses (every corner)                1           1
Antenna nets                              9           9
Power, mW (estimate)                      146.1       146.1
Cell area, um2                            936,653     936,653
========================================  ==========  ==========

The routed picture (runs/layout_routed.png) was drawn from run r14's
database, which this run repeats.

4 Own checks
============

``make signoff`` ran the own checks after the sign-off command, each with
-k, in the same make.

==================================  ==================================================
Check                               Result
==================================  ==================================================
clock reports, six                  fail at ss in functional mode (insertion), pass
                                    in scan mode at ss and at tt and ff
crossing skew report                pass, worst 0.244 ns at ss (clk_smp to clk_eq)
floorplan and scan check            12 of 12 pass
regeneration loop                   pass, 70 clk_smp cycles in 101 blocks
reset simulation                    pass on the synthesized and final netlists
clock phase simulation              pass in 6 cases on both netlists
scan shift                          pass, 8 chains, 10,699 flops, no SRAM selected
==================================  ==================================================

The clock report at ss reads, in part::

   clock        flops early_min  late_max      mean      skew ins_lim skew_lim
   clk_smp       5115     3.470     4.190     4.055     0.244     3.5    0.60
   clk_blk       4233     3.454     4.201     4.062     0.276     4.0    0.60
   clk_eq        1159     3.445     4.139     4.024     0.216     4.0    0.60

The excerpts are runs/excerpts/r15_clock_*.rpt and
runs/excerpts/r15_crossing_skew.rpt.

5 Hand-off
==========

``make handoff`` took 354 s. It wrote the GDS, the abstract LEF, the
netlist, SPEF at ss, tt and ff, Liberty of both modes at each corner (each
written in a session of its own with one corner loaded), the SDC of both
modes and the crossing skew report, and read every view back with no
failure (runs/excerpts/r15_handoff.rpt): the LEF and GDS in OpenROAD and
KLayout, and the netlist with each corner's SPEF and the Liberty views in
OpenSTA, which gave setup +0.004 ns at ss and hold +0.027 ns at ff in
functional mode, as the sign-off did. The read-back notes that scan.sdc
gives hclk no input delay (check_setup warning), which stands as in run
r14.

6 Release 1.0
=============

Release 1.0 is commit 64d3238 and the views that this run wrote. The block
is not signed off: the verdict is SIGNOFF OPEN, with the antenna and
electrical checks open under the pending rows of that commit, and the own
clock report fails at ss on insertion delay. Each miss, with its figure and
cause, is listed in the README and in the integration notes, section 5.3.

7 Phase result
==============

``make gate-phase`` on the final netlist (tests/gate/run_phase.py, Icarus,
four-state, every register unknown at the start) printed, for the first
case, in part::

   synchronizer output: \u_clocks.u_rst_smp_sync.q$_DFF_PN0_ (sky130_fd_sc_hd__sdfrbp_2)
   phase counter: \u_clocks.phase[0]$_DFF_PN0_ (sky130_fd_sc_hd__sdfrbp_2), \u_clocks.phase[1]$_DFF_PN0_ (sky130_fd_sc_hd__sdfrbp_1)
   clk_eq gates: 59, first \u_clocks.u_gate_eq.u_cell (sky130_fd_sc_hd__sdlclkp_4)
   clk_blk gates: 209, first \u_clocks.u_gate_blk.u_cell (sky130_fd_sc_hd__sdlclkp_4)
   -- offset_0.05
   case offset 0.050 ns, hresetn alone no
   edge  -12  rst_smp_n x  hresetn 0  sync x  counter x  clk_eq x     clk_blk x
   edge  -11  rst_smp_n 0  hresetn 0  sync 0  counter x  clk_eq x     clk_blk x
   edge  -10  rst_smp_n 0  hresetn 0  sync 0  counter 0  clk_eq -     clk_blk -
   edge   -2  rst_smp_n 1  hresetn 1  sync 0  counter 0  clk_eq -     clk_blk -
   edge   -1  rst_smp_n 1  hresetn 1  sync 0  counter 0  clk_eq -     clk_blk -
   edge    0  rst_smp_n 1  hresetn 1  sync 1  counter 0  clk_eq -     clk_blk -
   edge    1  rst_smp_n 1  hresetn 1  sync 1  counter 1  clk_eq -     clk_blk -
   edge    2  rst_smp_n 1  hresetn 1  sync 1  counter 2  clk_eq rise  clk_blk -
   edge    3  rst_smp_n 1  hresetn 1  sync 1  counter 3  clk_eq -     clk_blk -
   edge    4  rst_smp_n 1  hresetn 1  sync 1  counter 0  clk_eq rise  clk_blk rise
   edge    5  rst_smp_n 1  hresetn 1  sync 1  counter 1  clk_eq -     clk_blk -
   edge    6  rst_smp_n 1  hresetn 1  sync 1  counter 2  clk_eq rise  clk_blk -
   edge    7  rst_smp_n 1  hresetn 1  sync 1  counter 3  clk_eq -     clk_blk -
   edge    8  rst_smp_n 1  hresetn 1  sync 1  counter 0  clk_eq rise  clk_blk rise
   release after edge -2, synchronizer output on edge 0 (2 edges)
   judged 106 edges from edge -9: clk_eq rises 48, clk_blk rises 24, gates 59 clk_eq 209 clk_blk
   PHASE PASS

(Edges -9 to -3 and 9 to 12 are left out above; they repeat the pattern.)
The other five cases (rst_smp_n released 3.10, 6.30, 9.40 and 12.45 ns
after a clk_smp edge, and hresetn alone low after edge 24 and released after
edge 31) each ended with the same judged line and PHASE PASS, and the run
with ``PASS: build/flow/final.v: clk_eq and clk_blk in the documented phase
in 6 cases``. The synthesized netlist passed the same six cases.

The table of edges, counted from the synchronizer's output (edge 0):

====  =======  ============  ============
Edge  Counter  clk_eq        clk_blk
====  =======  ============  ============
0     0        low           low
1     1        low           low
2     2        first rise    low
3     3        low           low
4     0        rises         first rise
====  =======  ============  ============

From then on the counter is n modulo 4 on edge n, clk_eq rises on every even
edge and clk_blk on every edge that is a multiple of 4.

The same script, given ``--phase-reset 1``, simulated a copy of this final
netlist whose phase counter bit 0 is a set flop (sdfsbp_2 in place of
sdfrbp_2), so that the counter resets to 1. It failed in all six cases, as
it must::

   phase counter bit 0: \u_clocks.phase[0]$_DFF_PN0_ changed from sky130_fd_sc_hd__sdfrbp_2 to sky130_fd_sc_hd__sdfsbp_2
   ERROR counter 1 at edge -9
   ERROR clk_eq rise at edge -9, expected -
   PHASE FAIL: 260 errors
   FAIL: .../final_phase_reset_1.v: 6 of 6 phase cases did not pass

That run was made by hand on this run's final netlist after the release
run; it is not part of ``make signoff``.

