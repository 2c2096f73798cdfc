========================================================================
Run r17: the flow with a root per band, ECO electrical and antenna repair
========================================================================

1 What was run
==============

Run r17 is the first full run of the flow that commit 144e242 introduced (a
clkbuf_16 root per band, clock wire estimates fitted to extraction, the ECO
setup pass's electrical repair and antenna rounds in every ECO pass). It
continues the build of run r16: the clean clone of commit 9576dbc, made into
an empty folder, whose stages from synthesis to hold repair ran at 8 threads
as that record describes. The clone was then brought forward to each commit
below and ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
started again; the content stamps rerun a stage only when its inputs
change.

=======  ===================================================  ===============
Commit   Change                                               Stages run
=======  ===================================================  ===============
b232abe  overflow allowed in the timing repair at global      scan hold,
         route and in the ECO passes; antenna rounds end      global route
         when a round leaves its sinks; hclk gets the         (stopped after
         tester's input budget in scan.sdc                    17 minutes)
c3b0520  5 overflow iterations a move in that repair          global route
                                                              (stopped,
                                                              GRT-0183)
a7dd515  antenna rounds as in b232abe (section 3)             none
e848b85  the trunk's rule off during the antenna repair at    global route to
         global route                                         final, sign-off
                                                              (stopped)
b4d68aa  ECO resize pass (section 5)                          clock balance
                                                              (stopped at
                                                              once)
3e7078d  ECO resize pass with flow/eco.tcl as before          ECO resize to
                                                              final, sign-off,
                                                              own checks
d8cefe5  a buffer against a driver at its largest size in     ECO resize to
         the resize pass                                      final (copy of
                                                              the build)
74d92a1  antenna and electrical rows dropped from pending     sign-off and own
                                                              checks (copy)
=======  ===================================================  ===============

Stages before scan hold have no input that changed between commits 9576dbc
and 3e7078d, so the database they left is the one a clean clone of 3e7078d
gives at 8 threads, since a stage repeats exactly at a fixed thread count. From global route to the ECO
setup pass the stages ran once, in order, by one make command of commit
e848b85, and none of their inputs changed after it. Commit b4d68aa changed
flow/eco.tcl, an input of the clock balance, which make then started again;
it was stopped within a minute, commit 3e7078d restored flow/eco.tcl to its
content of e848b85, make rewrote the clock balance's content stamp to match,
and its date was set back by hand to before its database, which those same
inputs had made. The ECO resize pass and every later stage then ran once by
one make command of commit 3e7078d, followed by the sign-off command and the
own checks. For commit d8cefe5 the flow's build folder was copied (all but
the synthesis work folder, with stamps and dates kept) beside a second clean
clone, where make ran the ECO resize pass
and every later stage; its sign-off command was stopped four minutes in to
take the two pending rows that commit 3e7078d's sign-off showed to be stale,
and one make command of commit 74d92a1 then ran the sign-off command and the
own checks. Flow stages ran at 8 threads throughout; the second sign-off
command ran at 6.

2 Global route
==============

2.1 Repair stall
----------------

Run r16's global route stage was still in repair_timing after 2.5 hours
(section 6 of its record). On a copy of its scan_hold database, with the
repair's progress printed, stack samples showed the incremental global router
collecting the nets near an overflowed gcell and routing them again on every
repair move from about the 120th on. The repair then ran as follows on that
database.

=====================================  =======  ======  =========  ==========
Setting                                Threads  Time s  WNS ns     Failing
                                                        after      endpoints
=====================================  =======  ======  =========  ==========
overflow allowed during the repair     6        677     -0.340     17
as above, 5 overflow iterations a      8        521     -0.340     17
move
=====================================  =======  ======  =========  ==========

The repair started at -1.354 ns with 370 failing endpoints, and in both cases
the global route after it had no overflow. The first make try of commit
b232abe (overflow allowed, no cap on the iterations) was found in the
router's overflow iterations after 17 minutes and stopped.

2.2 GRT-0183
------------

With commit c3b0520 the repair took about 9 minutes, and the antenna repair
that follows it stopped the stage in its second iteration with::

   [ERROR GRT-0183] Net clock_tap_north_2_15_net: heap underflow during 3D maze routing.

That net is one of 777 under the trunk's double width and spacing rule at
this point (the trunk stages and the nets that buffers and delay cells split
from them). Commit e848b85 takes the rule off every net while the antenna
repair reroutes and puts it back for detailed routing. The stage then took
675 s: setup -0.377 ns and hold +0.425 ns at ss on global routes. The
antenna repair's 8 iterations (5,383 diodes in the first, 47 in the last)
left one net over the ratio, net24494 into a delay_write input of the first
transform stage, where run r15's left none; the rounds after detailed routing
take it up.

3 Antenna rounds
================

Run r16's ECO setup pass left one net over the ratio after five rounds:
net37236, scan enable of thirteen clock gates, whose branch runs about 350 um
on met1 into u_clocks.u_gate_blk.u_cell_south_7_0/SCE (met1 side-area ratio
1750.18 against 400), with each round's diode joined through met2. Three
ways to mend it were tried on that pass's database, one round each at 4
threads.

=====================================  ==================================================
Round                                  Result
=====================================  ==================================================
diode and reroute, nets of the round   the net kept its route: the same ratio, 1750.18
routed from met2 up (signal layers
met2 to met4 for the incremental
global route)
a diode in the row beside the pin,     that pin mended (side-area ratio 2.55); the reroute
at the nearest free site, cells in     put the long met1 piece on the next gate,
its way legalized                      u_gate_eq.u_cell_south_7_macros_0/SCE (1670.36)
a diode beside each of the net's 13    net37236 left at two gates sharing one met1 piece
gate inputs                            (836.06); clock_tap_south_6_7_net, rerouted around
                                       the moved cells, over at two delay cells (887.96)
=====================================  ==================================================

None converged in one round, and each round costs a detailed route of the
block (about 12 minutes), so none was put into the flow. Commit a7dd515 keeps
the rule of commit b232abe: the rounds end when a round leaves exactly the
sinks it began with. The net's global route guides on that database already
carry the two long pieces on met1 (about 200 um at y = 110 um and 386 um at
y = 276 um), so the detailed router follows the global router's layer
assignment there; why that assignment chose met1 was not found.

4 Routing, antennas and clock balance
=====================================

Detailed routing took 2,042 s and left no marker. The antenna stage's first
try stopped with DRT-1231 on u_estimator.taps_q[421]/RESET_B, as in runs
r14 and r15, and its second try took the nets over the ratio from 47 to 0
in five rounds (2,776 s for the stage).

.. code-block:: text

   round    nets  diodes   decap rerouted opened  markers
   0          47      76     330      607      8        0
   1           3       9      34       44      0        0
   2           2       3      10       23      0        0
   3           2       2      10       16      0        0
   4           1       1       0       10      0        0

   0 nets over the ratio after 5 rounds

On the extracted wires of the antenna stage's result the branch means at ss
ran from 3.322 to 3.837 ns (median 3.608), where run r15's ran from 3.508 to
4.201 ns (median 3.914): the root per band and the tree built on fitted wire
estimates took 0.364 ns off the slowest branch. The clock balance put in 322
buffers (run r15: 456), and its antenna round took 2 nets to 0 (1,844 s).

5 ECO setup and resize passes
=============================

The setup pass found +0.047 ns and 924 pins over slew or load at ss in its
own view. Its electrical repair sized up 85 drivers and buffered no SRAM
output, leaving 74 pins over; repair_design then put 7 buffers into 9 nets
over slew on global-route estimates, and repair_timing found no setup
violation. Once routed and extracted, setup read -1.346 ns with 36 pins over
slew or load. The one failing endpoint:

.. code-block:: text

   m_axis_tready (in)                                     10.029
   ...
   place30825/X (sky130_fd_sc_hd__buf_16)                 13.856
   wire39640/X (sky130_fd_sc_hd__clkbuf_4)  0.227 pF      14.737  slew 1.045
   wire39639/X (sky130_fd_sc_hd__clkbuf_4)  0.178 pF      16.103  slew 0.833
   u_output.block_sent$_DFF_PN0_/D                        16.284
   slack                                                  -1.359

Before the pass, place30825 at x = 2,487 um drove u_output.block_sent at
x = 338 um alone. repair_design split that net with two clkbuf_4 sized for
wires it estimated, and the extracted wires were about 1.1 and 1.25 mm.

Commit 3e7078d adds an ECO resize pass after the setup pass
(flow/eco_resize.tcl): the setup branch of flow/eco.tcl on the setup pass's
extraction, with repair_design left out and repair_timing held to sizing
and pin swaps, so that no net is added and every net is timed on its own
extracted wires. It sized up 11 drivers in its electrical repair (2 pins
left over in its own view) and 6 cells in repair_timing (to +0.064 ns before
routing), and routed 161 nets again. After routing and extraction it read
+0.065 ns, and 2 pins over slew: _149816_, an a221oi_4 (the largest of its
family), into 113 um of wire, 0.759 ns at ss against 0.75. The hold and scan
hold passes found +0.048 ns at ff and nothing to repair.

Commit d8cefe5 lets the resize pass put a buffer (buf_4) against the output
of each driver that its sizing leaves over slew. On the same input it sized
the same 11 drivers, buffered _149816_, changed 13 cells, routed 173 nets
again and read +0.065 ns with no pin over slew or load in its own view; the
hold passes again found nothing to repair.

6 Sign-off
==========

The sign-off of commit 3e7078d read::

   SIGNOFF FAIL stint_fde (not signed off): 27 passed; failed: antenna; open:
   electrical; not applicable: frozen, rebuilt, levels, faults, record

No net was over the antenna ratio: the antenna check failed only on its
pending row, under which nothing failed. The electrical check had the two
pins of section 5 at ss in both modes, none at tt or ff. Setup +0.065209 ns
at ss, hold +0.048229 ns at ff, skew 0.442 ns and clock-pin slew 103 ps at
tt in the sign-off's own measures, cell area 9.4093e+05 um2, power
146.04 mW.

The sign-off of commit 74d92a1 (the final database of commit d8cefe5, with
the two stale pending rows dropped) read::

   SIGNOFF PASS stint_fde: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

Setup +0.065209 ns at ss, hold +0.048231 ns at ff, no pin over slew,
capacitance or fanout at any corner, no net over the antenna ratio, DRC 0
(SRAMs as black boxes, density not checked), LVS clean, and the RTL equal to
the final netlist (562 of 32,785 compare points on 20,000 random cycles, not
by proof). Cell area 9.4094e+05 um2, power 146.04 mW (the SRAMs' share an
estimate from their typical views), static IR drop 0.052%, clock-pin slew
103 ps at tt. The verdict lines are in runs/excerpts/r17_signoff.txt, and
the record check wrote runs/signoff.csv. This is the first SIGNOFF PASS of
the block, on a run that is not one make command from a clean clone.

7 Clock insertion and skew
==========================

The own clock report of commit 3e7078d's final database at ss, functional
mode (the register arrivals on extracted wires):

.. code-block:: text

   clock        flops early_min  late_max      mean      skew ins_lim skew_lim
   clk_smp       5115     3.172     3.909     3.729     0.311     3.5    0.60
   clk_blk       4233     3.189     3.863     3.735     0.292     4.0    0.60
   clk_eq        1159     3.174     3.855     3.717     0.254     4.0    0.60

   clock       tapped trunk_min trunk_max local_min local_max late:trunk late:local
   clk_smp       5115     2.473     2.819     0.849     1.264     2.753     1.156
   clk_blk       4233     2.382     2.834     0.851     1.334     2.811     1.052
   clk_eq        1159     2.473     2.753     0.966     1.235     2.649     1.206

Against release 1.0 (run r15) the latest register came 0.281 ns earlier in
clk_smp, 0.338 ns in clk_blk and 0.284 ns in clk_eq, so clk_blk and clk_eq
now meet their 4.0 ns limit. clk_smp misses its 3.5 ns limit by 0.409 ns:
the trunk alone takes up to 2.82 ns against its 1.5 ns budget, and the
tree's trial (run r16, section 4) put the slowest clk_smp branch at 3.771 ns
on estimates. The worst skew is 0.338 ns, in scan mode at ss, within 0.6 ns.

On the final database of commit d8cefe5 (the sign-off of commit 74d92a1) the
latest registers read the same (3.909, 3.863 and 3.855 ns); the worst skew
is 0.334 ns in scan mode at ss, 0.226 ns at tt, and 0.264 ns across a
crossing (clk_smp to clk_eq at ss). Everything passes at tt and ff, and the
own clock report fails only on clk_smp's insertion at ss. The reports are in
runs/excerpts/r17_clock_*.rpt and r17_crossing_skew.rpt.

The own checks after the sign-off of commit 74d92a1 (make signoff ran 2,897 s
for that command and the checks, and exits 2 on the clock report) all pass
but the functional clock report at ss: the regeneration loop (70 clk_smp in
101 blocks), the reset and phase simulations of both netlists (6 cases), the
shift through all 8 chains (10,699 scan flops, no SRAM selected), the
floorplan and scan check (12 items) and the crossing skew report.

8 Mutant survivors
==================

The sign-off's mutant check passes (29 of 30 caught over all modules and 17
of 20 in control logic, bars 26 and 14), and its four survivors are those of
run r05 under their present numbers. To look for a test that catches them, a
comparison bench outside the repository ran each survivor beside the
unmutated RTL on the inputs of all 12 bench runs and compared, on every
clk_smp cycle, every output port, every SRAM select, each selected port's
write enable and address, port 1's read address and the write data of every
write (the two transform delay lines left out, whose start-up contents are
random in each copy). Without a mutant it found no difference in any run.

====  ==================================================  ====================================
No.   Mutant                                              Differences in the 12 runs
====  ==================================================  ====================================
4     noise_run follows noise_hold in every cycle         none; noise_hold changed 5 to 14
                                                          times a run, never during a weight
                                                          run
100   u_ring port 0 selected in every phase-3 cycle       u_ring csb0 only, 5,274 to 14,386
                                                          cycles a run; no address, data or
                                                          port differs
102   weights_valid[1] rewritten at every slot-0 start    none; taps_recorded never differed
                                                          from weights_valid[1] at a slot-0
                                                          start
110   estimator busy without take, waiting and loading    none; no estimation start came
                                                          within 412 clk_smp of busy falling
====  ==================================================  ====================================

Mutants 4, 102 and 110 change no port and no SRAM pin in any run, which the
schedule's margins explain (specification, sections 10.1 to 10.3). Mutant
100 adds SRAM reads whose data no output uses, which only a check inside the
design could see, and the bench reaches no internal signal. No bench check
was added, the RTL stays frozen, and the four stand as survivors. That they
can never show rests on the schedule and these runs, not on a proof: the
sign-off's own proofs of the four left no result.

9 Not run or open
=================

- The hand-off (``make handoff``) was not run on either final database, so
  the hand-off views and their read-back stand at release 1.0's.
- The run is not one make command from a clean clone: section 1 gives the
  commits, the stages each ran, the stamp whose date was set back by hand
  and the copy of the build.
- clk_smp's insertion delay stays over its limit (section 7), the third
  attempt on this miss (run r10's trunk, run r12's band trunks, this run's
  root per band).
- Three ways to mend a branch that the router runs long on met1 into a gate
  were tried on run r16's database and none was put into the flow (section
  3); in this run the antenna stage and every ECO pass ended with no net over
  the ratio.
