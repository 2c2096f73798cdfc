===========================================
Run r28: release 1.4
===========================================

1 Run
=====

Run r28 is release 1.4: ``make signoff NUM_CORES=14 SIGNOFF_CORES=14
SIGNOFF_FLAGS=--record`` in a clean clone that started with an empty build
folder, with nothing else on the machine for the flow's stages but the
scratch timing sessions named in section 2 (one thread each). The folder
beside the clone held a copy of the locked limits, so the lock check ran.

The clone was taken at commit f4bd94a. The flow changed while the run went
on, and make was stopped and started again seven times in the same clone,
each time after ``git pull --ff-only``, eight starts in all; every stage
whose inputs had not changed kept its database (the stamps of flow/flow.mk
compare contents). The starts, from the clone's reflog and make's logs:

==========  ========  ==================================================
Start       Commit    What ran
==========  ========  ==================================================
16:01       f4bd94a   synthesis to the antenna stage; stopped as the
                      clock balance started
17:29       06e54ff   clock trim pass (new), clock balance, ECO setup,
                      ECO resize, hold, scan hold, final, GDS; the
                      sign-off command failed slack (-0.125 ns at ss)
                      and electrical (43 pins over slew at ss) and was
                      stopped
18:54       e76caf9   second sizing pass (-0.010 ns, 9 pins over); stopped
                      in the scan-hold pass
19:06       5fca5fd   third sizing pass as a copy of the others; stopped
                      as it started
19:08       5a48cde   third sizing pass with repeaters halfway along and
                      pin swaps (no pin over); stopped in the hold pass
19:18       3523ced   fourth sizing pass with pin swaps (the third pass's
                      result read -0.064 ns extracted, the fourth's
                      -0.009 ns), hold, scan hold, final, GDS; the
                      sign-off command failed slack (-0.009 ns at ss) and
                      was stopped
19:38       c452e8d   fifth sizing pass with pin swaps to a 50 ps margin;
                      stopped after it, as the hold pass started
19:48       638c528   third and fourth sizing passes without pin swaps
                      (from the second pass's result; -0.076 and
                      +0.033 ns), hold, scan hold, final, GDS, the
                      sign-off command and the own checks (section 4
                      says how far they got)
==========  ========  ==================================================

The release's databases and reports come from the last start, at the
release commit 638c528, whose flow has no fifth sizing pass.

Times are UTC on 2026-12-28. Commit 06e54ff holds the trim pass as
released (5200213) and the specification's description of it; later
commits change only the ECO sizing passes after the clock balance.

Stage times at 14 threads, in seconds, from make's log:

=========================  =========  =========================  =========
Stage                      Time       Stage                      Time
=========================  =========  =========================  =========
global placement           2,019      clock balance              1,494
stitch, repair             222        ECO setup                  1,248
detailed placement         48         ECO resize                 935
clock tree, clock repair   233        ECO resize, second         576
hold, scan hold            76         ECO resize, third          481
global routing             424        ECO resize, fourth         496
detailed routing           1,487      hold, scan hold, final     163
antenna                    542        synthesis                  about 155
clock trim                 451
=========================  =========  =========================  =========

These are the stages whose databases make up the release, about 11,100 s
(3 h 5 min) in all. From the clone to the GDS took 4 h 8 min (16:01 to
20:09), with the stopped attempts, the sign-off command of 17:29's make
and the time the flow stood while it was changed.

2 Clock branches
================

2.1 What release 1.3 left
-------------------------

In run r27 the latest clk_smp register at ss came out 3.537 ns from the
pin, against the specification's 3.5 ns, because its branch
(clock_free_north_3_28) read 3.538 ns on extracted wires before the clock
balance, above the balance's own 3.40 ns limit, and the balance could only
add delay.

This run's tree read the same. On the clock tree stage's database, timed
on the stage's fitted wire figures (flow/tree_rc.tcl) in a scratch session,
clock_free_north_3_28 read 3.566 ns from the pin, the latest branch of the
tree; on the antenna stage's extraction it read 3.564 ns, again the latest.
The tree stage's estimate of that branch was 0.002 ns from the extracted
figure, so the tree stage knew the branch to be 0.37 ns over its own 3.20 ns
limit. The branch has no clock buffer ahead of its gate: its lateness is
its tap's. The tap padding, which works on the spine's straight-wire
figures, put three clkbuf_8 ahead of tap north 3 to bring it to a target
of 3.653 ns (the latest branch before padding, on those figures), and no
stage took any of that out again. The tree stage's balance on the fitted
figures then held every other branch to 3.20 ns, median 3.203 ns, and left
the branches already over that limit as they were.

2.2 The trim pass
-----------------

The clock trim pass (flow/clock_trim.tcl with flow/trim_branches.tcl) runs
between the antenna stage and the clock balance. On the extracted wires of
the antenna stage it finds, for each tap, the latest functional register
over CLOCK_BALANCE_LIMIT (3.40 ns from the pin), takes padding buffers out
from the tap's end, fewest first and never the last one, and then takes
out clock buffers ahead of any branch gate still over the limit. It routes
and extracts again, so that the balance times the trimmed tree on its own
wires. Its report (runs/excerpts/r28_clock_trim.rpt)::

   when     repair       slack_ns         late
   before   trim           -0.164           28
   trim    tap north_3      3.564 to  3.359 ns from the pin, 1 of 3 padding buffers out
   trim    tap north_5      3.442 ns from the pin, one padding buffer
   late    u_clocks.u_gate_blk.u_cell_north_5_0/CLK   3.442 ns from the pin after the trim
   late    clock_free_north_5_0/CLK                   3.416 ns from the pin after the trim
   after    trim           -0.043            2

   latest functional branch u_clocks.u_gate_blk.u_cell_north_5_0/CLK at 3.443 ns from the pin

Taking clock_pad_north_3_0 out brought the 28 branches of tap north 3 that
were over 3.40 ns within it (clock_free_north_3_28 to 3.360 ns at the
balance's extraction, predicted 3.359 ns). Two branches of tap north 5 stay
over 3.40 ns, at 3.443 and 3.416 ns: that tap has one padding buffer, which
the pass keeps since the spine's last stage drives it and the other taps of
that stage would see the tap's load, and those branches have no clock
buffer ahead of their gates.

The count of what a removal takes out was tried in scratch sessions on the
clock tree stage's database, on placement estimates. Counting the arrival
from the removed buffers' far input to the load pin put taps north 3 and
south 3 0.2 to 0.3 ns earlier than they came out, since the buffer left
in front then drives the tap's load; counting the stages left out (the
arrival from the kept buffer's input to the first removed buffer's input)
came within 0.02 ns for those taps and 0.18 ns short for tap south 7. The
first try of the scratch session crashed in OpenSTA
(Genclks::copyGenClkSrcPaths) on an arrival query after a tap's buffer was
taken out, so every figure is now read before the first cell comes out,
and the timer's graph is rebuilt after.

2.3 The balance
---------------

The balance then read the trimmed tree on its own extraction (slowest
branch u_clocks.u_gate_blk.u_cell_north_5_0 at 3.443 ns, median 3.092 ns),
found nothing more to trim, and put 522 clkbuf_2 ahead of the early
branches toward 3.40 ns (runs/excerpts/r28_clock_balance.rpt). After its
routing the latest functional branch read 3.453 ns (clock_free_north_2_9),
and 18 branches were over 3.40 ns: a chain counted at 0.23 ns a clkbuf_2
ran longer on some branches.

The project's clock report on the final database, in functional mode at
ss_100C_1v60 on the hand-off extraction (runs/excerpts/r28_clock_*.rpt),
reads, in part::

   pin          late_ns  early_ns   pins_pF   wire_pF
   clk_smp        0.180     0.162    0.0395    0.0106

   clock        flops early_min  late_max      mean      skew ins_lim skew_lim
   clk_smp       5115     2.693     3.460     3.240     0.416     3.5    0.60
   clk_blk       4233     2.749     3.448     3.252     0.350     4.0    0.60
   clk_eq        1159     2.659     3.334     3.208     0.285     4.0    0.60
   hclk           197     1.260     1.433     1.418     0.037       -    0.60

   PASS

clk_smp's latest register is 3.460 ns from the pin at ss, 0.040 ns within
the specification's 3.5 ns (release 1.3: 3.537 ns; release 1.2: 3.511 ns),
on tap north 2 (trunk 2.289 ns, local tree 1.171 ns). Tap north 3 now
reaches its registers at 3.139 to 3.371 ns. The six clock reports pass in
both modes at ss, tt and ff: the latest register reads 1.950 ns at tt
(clk_blk) and 1.295 ns at ff, and the worst skew in a domain is 0.416 ns at
ss (clk_smp and scan mode), against 0.424 ns in release 1.3.

The pin's own arrival after the driving cell of the constraints is 0.180
ns at ss with 0.0395 pF of cell inputs on the pin's net (run r27: 0.209 ns
and 0.0474 pF). The trim pass and the balance do not touch the roots, so
the difference lies in what the clock tree stage built on this run's
placement; which cells it is was not looked into.

3 ECO sizing
============

Each pass reads the extraction of the routing before it, and its report
gives setup at ss and the pins over slew or load on that extraction before
and after (build/flow/reports/<stage>.rpt):

====================  ===========  ===========  ===========  ===========  =========================
Pass                  Setup        Over slew    Setup        Over slew    Moves
                      before, ns   or load      after, ns    or load
                                   before                    after
====================  ===========  ===========  ===========  ===========  =========================
ECO setup             -0.254       889          -0.292       127          97 cells new or resized
ECO resize            -0.299       127          -0.125       43           8 up, 8 buffered, 5 swaps
ECO resize, second    -0.125       43           -0.010       9            11 up, 4 buffered, 3 swaps
ECO resize, third     -0.010       9            -0.076       0            9 up, 3 halfway buf_8,
                                                                          3 sized, no swap
ECO resize, fourth    -0.076       0            +0.033       0            6 up, no swap
====================  ===========  ===========  ===========  ===========  =========================

The first sign-off command, on the result of the first sizing pass, failed
slack (-0.12505 ns at ss, u_sequencer.u_feeder.lookup_index[2] to
tap_value[20]) and electrical: 43 pins over slew at ss, the worst
wire35806/A at 1.63 ns against 0.75
(runs/excerpts/r28_first_final_signoff.txt). The pins over slew were the
far ends of three nets of 0.26 to 0.33 pF of wire (about 0.7 to 1.2 mm),
each driven by a buf_4 that the sizing pass had put against the output of
a buf_16 at its largest size. The second pass sized that buf_4 up to a
buf_12 and put another buf_4 in front of it, and the same three pins stayed
over. The third pass (flow/eco_resize3.tcl) puts a buf_8 halfway between
such a driver and its loads, which took the count to none.

Pin swaps did not converge. With swaps, the third pass counted +0.018 ns at
ss for two swapped cells on the lookup_index[2] to tap_value[20] path and
read -0.064 ns once extracted; a fourth pass swapped them back (+0.015 ns
counted, -0.009 ns extracted, and the sign-off command's slack check failed
at -0.009368 ns with 2 of 22,769 endpoints); a fifth, to a 50 ps margin,
swapped and sized again and read -0.064 ns. A swap moves a net onto a pin
that its extracted parasitics do not reach. The third and fourth passes
now make no swap, and the fourth sizes to a 50 ps margin; from the second
pass's result they read -0.076 and +0.033 ns. The path is about 10.3 ns of
logic from lookup_index[2] (clocked at 3.406 ns) through the tap ROM's
decode, with cells of drive 0 to 2 that the passes size up.

4 Sign-off
==========

The sign-off command ran from 20:09 to 21:01 (DRC 3,147 s of it, running
from its start) and printed (notes left out; the whole output with its
notes is runs/excerpts/r28_signoff.txt)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  crossings    7 of 7 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 246 s
   PASS  parasitics   3 of 3 items passed, 251 s
   PASS  electrical   19 of 19 items passed, 251 s
   PASS  slack        48 of 48 items passed, 256 s
   PASS  corners      12 of 12 items passed, 268 s
   PASS  macros       15 of 15 items passed, 409 s
   PASS  clocks       19 of 19 items passed, 410 s
   PASS  exceptions   3 of 3 items passed, 410 s
   PASS  constrained  19 of 19 items passed, 410 s
   PASS  sdc          21 of 21 items passed, 412 s
   PASS  placement    4 of 4 items passed, 491 s
   PASS  power        4 of 4 items passed, 502 s
   PASS  gatesim      24 of 24 items passed, 534 s
   PASS  routing      6 of 6 items passed, 562 s
   PASS  equiv        6 of 6 items passed, 615 s
   PASS  ir           2 of 2 items passed, 673 s
   PASS  rtl          7 of 7 items passed, 932 s
   PASS  lvs          12 of 12 items passed, 1370 s
   PASS  drc          3 of 3 items passed, 3147 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stint_fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS: 29 checks pass, with no pin over slew or load
and no net over the antenna ratio at any corner, DRC with no marker (the
SRAMs as black boxes, density not checked), LVS clean and no router marker.
The record check wrote the 16 figures to runs/signoff.csv. Setup at ss is
met with 0.033 ns to spare (setup_slack_ns 0.03311), hold by 0.022 ns
(0.022166). The mutant check caught 29 of 30 and 18 of 20 in control
logic, with survivors 4, 102 and 110, as in run r27. Coverage is 99.08% of
lines and 98.18% of branches. Static IR drop is 0.045% on VDD and 0.052% on
VSS at 144.0 mW (estimates: the SRAMs have typical views only). The worst
clock-pin slew at tt is 112 ps. The synthesized netlist counts 95,360
cells, as in release 1.3, and cell area is 932,172 um2 (release 1.3:
930,540 um2). The rtl comparison rests on random cycles for 558 of 32,785
compare points.

The own checks of ``make signoff`` itself, which follow the sign-off
command in the same make and had already run beside it (section 5), did
not finish: the floorplan and scan check passed 12 of 12, and make's log
ends at 21:03 in the regeneration loop. Their result in that make is not
part of this record.

5 Own checks
============

``make -k signoff-checks handoff NUM_CORES=4`` ran beside the sign-off
command in the same clone (20:10 to 20:38, 1,669 s, exit status 0):

==================================  ==================================================
Check                               Result
==================================  ==================================================
clock reports, six                  pass in both modes at ss, tt and ff; clk_smp
                                    3.460 ns at ss from the pin (section 2.3)
crossing skew report                pass, worst 0.305 ns at ss (clk_blk to clk_smp)
floorplan and scan check            12 of 12 pass, starting utilization 44.99%
regeneration loop                   pass, 70 clk_smp cycles in 113 blocks
reset simulation                    pass on the synthesized and final netlists
clock phase simulation              pass in 6 cases on both netlists
scan shift                          pass, 8 chains, 10,699 flops, in three shifts
                                    with and without late branch gates, no SRAM
                                    selected
==================================  ==================================================

6 Hand-off
==========

``make handoff`` ran in the same make beside the sign-off command, and its
read-back passed (runs/excerpts/r28_handoff.rpt): 180 abstract signal pins
for the netlist's 180 ports, an antenna area on each of the 171 connected
pins, a label on each of the 182 pin shapes in the GDS, and in OpenSTA
setup +0.033 ns at ss and hold +0.022 ns at ff in functional mode. The fast
views' delays are 0.32 to 0.39 times the slow ones, with 158 arcs in
functional and 162 in scan mode; each view was written in a session with one corner
loaded.

7 Release 1.4
=============

Release 1.4 is commit 638c528, tagged release-1.4. Its verdict is SIGNOFF
PASS, and every own check passes, the clock reports included: clk_smp's
insertion at ss is 3.460 ns from the pin against 3.5 ns. No target of the
specification is missed, and signoff/pending is removed. The README table
and status, the integration notes' clock, pin and crossing figures,
runs/signoff.csv, the runs table, the excerpts r28_*, the routed picture
(runs/layout_routed.png, drawn from this run's final DEF with
scripts/layout_picture.py) and the clock tree and units pictures (make
pictures on this run's clock tree stage) are brought to this run.

No ECO or metal-change script was made for release 1.3's database: the
change is in the flow, and this run rebuilt the block from a clean clone.

8 Not run or open
=================

- Two branches of tap north 5 stayed over the balance's 3.40 ns limit
  after the trim (3.443 and 3.416 ns): a tap with one padding buffer and
  late branches with no clock buffer ahead of their gates cannot be
  trimmed. The latest register of the block is within the specification's
  3.5 ns, on another tap.
- The balance still overshoots: after it, 18 branches read over 3.40 ns
  (the latest 3.453 ns), from chains of clkbuf_2 counted at 0.23 ns each.
- The clock tree stage still pads taps on the spine's straight-wire figures
  to the latest branch before padding (3.653 ns here) and leaves branches
  over its own 3.20 ns limit; only the trim pass after routing takes
  padding out. Trimming in the tree stage itself was not tried.
- The count of sizing passes was found in this run. The setup pass's own
  repair read -0.292 ns once extracted (run r27: +0.030 ns), and the first
  and second sizing passes still make pin swaps.
- The trim's count of what a removal takes out was compared with timing
  on the clock tree stage's database (placement estimates, taps north 3,
  south 3 and south 7) and on extracted wires for tap north 3 only; the
  trim was not run on run r27's database.
- The run was not one uninterrupted make: the flow changed while it ran
  and make was started again in the same clone (section 1). A clean clone
  of 638c528 at 14 threads should give the same databases through the
  antenna stage, since no stage up to it changed, but that was not run.
- The planted bad inputs (tests/checks/bad_inputs.sh) were not run again on
  this build; the new trim pass has no planted fault of its own, and its
  check is the clock report, which the plant of a slowed tap already
  fails.
- The rtl comparison is not a proof for 558 compare points, and DRC
  did not check density or the SRAMs' insides, as the sign-off's notes
  state.
