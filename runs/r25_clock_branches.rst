==============================================================
Run r25: clock branches held to their latest register
==============================================================

1 Branches of release 1.2
=========================

Release 1.2 (run r23) misses the insertion limit of clk_smp by 0.011 ns at
ss. Its databases before and after the clock balance were read again by
scripts/clock_branch_table.tcl at ss in functional mode, with antenna.odb
extracted by flow/extract.tcl and clock_balance.odb on the balance pass's
own extraction. Every figure is in ns from the clk_smp pin, after the
driving cell of the constraints (0.209 ns). runs/r25_branches.csv, written
by scripts/branch_table_join.py, holds all 518 branches that the balance
equalizes, with their tap, driver, sink count, mean, latest register,
spread and padding before and after.

The table below sums it up.

==========================  ========  ================  ================  ===========  ============
Branches                    Count     Latest before     Latest after      Widest       Balance
                                                                          spread       buffers
==========================  ========  ================  ================  ===========  ============
register branches           502       3.022 to 3.472    3.227 to 3.509    0.059        371 on 357
SRAM clock pin branches     15        2.999 to 3.498    3.295 to 3.493    0            11 on 8
hclk mux test input         1         2.947             3.305             0.043        2
==========================  ========  ================  ================  ===========  ============

Registers spread little within a branch (median 0.006 ns), so the mean and
the latest register differ by less than 0.06 ns. The slowest branch before
the balance was the macro branch of tap north 3 (3.498 ns, one SRAM clock
pin, u_dly1.u_macro/clk0). The balance aimed every branch mean at it and
brought clock_free_north_2_1 from 3.276 to 3.509 ns with one clkbuf_2,
which ran at 0.233 ns where the pass had counted 0.173 ns.

2 The five slowest branches
===========================

The stages of the five slowest branches before the balance, from the tap
to the latest sink, read as follows (extracted, ss). Pin and wire loads are
in pF, lengths in um.

=======================  =====================  ======  ======  ======  ===================  =====  =====  =====  =======
Stage                    Cell                   Fanout  Pins    Wire    Routed               Slew   Slew   Delay  Arrival
                                                                                             in     out           at next
=======================  =====================  ======  ======  ======  ===================  =====  =====  =====  =======
**north 3, macros 0**
clock_tap_north_3        clkbuf_16              5       0.0096  0.0805  met3 298, met4 173   0.422  0.165  0.477  2.328
clock_delay_036920       clkbuf_1               1       0.0021  0.0031  met3 8               0.166  0.115  0.233  2.562
clock_delay_037214       clkbuf_1               1       0.0021  0.0016  met1 10              0.115  0.089  0.191  2.753
clock_delay_037383       clkbuf_1               1       0.0023  0.0015  met1 7               0.089  0.090  0.181  2.934
clock_delay_037451       clkbuf_2               1       0.0042  0.0041  met3 12              0.090  0.089  0.222  3.157
clock_free_n3_macros_0   sdlclkp_4 into clk0    1       0.0069  0.0047  met4 16, met3 7      0.089  0.097  0.341  3.498
**north 4, gate 18**
clock_tap_north_4_1      clkbuf_16              7       0.0115  0.0836  met3 309, met4 74    0.201  0.170  0.386  2.176
3 delay cells            clkbuf_1, 1, 2         1       -       -       under 20             -      0.063  0.639  2.816
clock_free_north_4_18    sdlclkp_4              2       0.0158  0.0044  met3 12              0.063  0.134  0.368  3.184
clock_leaf_822           clkbuf_16 into 11      11      0.0189  0.0167  met1 70, met2 29     0.134  0.088  0.286  3.472
**north 3, macros 1**
clock_tap_north_3_14     clkbuf_16              9       0.0146  0.1075  met3 287, met4 254   0.422  0.210  0.512  2.367
4 delay cells            clkbuf_1, 1, 1, 2      1       -       -       under 12             -      0.066  0.763  3.131
clock_free_n3_macros_1   sdlclkp_4 into clk0    1       0.0069  0.0033  met3 7, met4 4       0.066  0.092  0.326  3.457
**north 3, gate 24**
clock_tap_north_3_13     clkbuf_16              5       0.0106  0.0721  met3 193, met4 158   0.422  0.155  0.469  2.316
2 delay cells            clkbuf_1, 2            1       -       -       under 16             -      0.079  0.431  2.747
clock_free_north_3_24    sdlclkp_4              2       0.0158  0.0100  met3 25, met4 10     0.079  0.154  0.397  3.146
clock_leaf_686           clkbuf_16 into 13      13      0.0238  0.0192  met1 64, met2 49     0.154  0.098  0.306  3.455
**north 3, gate 20**
clock_tap_north_3_15     clkbuf_16              8       0.0138  0.0702  met3 203, met4 133   0.422  0.157  0.471  2.320
2 delay cells            clkbuf_1, 2            1       -       -       under 15             -      0.067  0.440  2.761
clock_free_north_3_20    sdlclkp_4              2       0.0158  0.0083  met3 28              0.067  0.147  0.386  3.148
clock_leaf_677           clkbuf_16 into 12      12      0.0206  0.0219  met1 84, met2 45     0.147  0.097  0.303  3.453
=======================  =====================  ======  ======  ======  ===================  =====  =====  =====  =======

3 Why the macro branch of tap north 3 is the slowest
====================================================

The SRAM side of the branch is not slow. The gate (sdlclkp_4) drives one
clock pin of 0.0069 pF through 24 um of wire that enters the macro's pin
on met4, and takes 0.34 ns, against 0.69 to 0.71 ns for the gate and leaf
buffer of a register branch at the same tap. The pin's place on the macro,
the route into the macro row and the driver's size add nothing that a
register branch does not see.

The branch is slow for two other reasons. Its tap is late: every driver of
tap north 3 sees a 0.42 ns slew from its spine stub and puts out the clock
at 2.32 to 2.37 ns (tap north 4 at 2.18 ns). And the branch is four delay
cells deep, where the register branches of that tap have two, because the
clock tree stage made up the missing leaf stage with clock buffers on
placement estimates. The four ran 0.83 ns once extracted, so the branch
ended 0.04 ns after the register branches of its tap.

The clock tree stage pads every branch to its slowest one on the spine's
straight-wire figures. On run r23's tree these figures put the macro branch
at 3.375 ns, and extraction at 3.498 ns. Across all branches extraction came
out -0.22 to +0.19 ns from the spine's figures, so the branches that the
stage had padded to one target came out anywhere in a 0.4 ns band, and the
latest of them set the target of the balance on extracted wires. That
balance can only add delay, so it raised every branch toward that latest
one.

4 Changes to the clock tree stage and the balance
=================================================

Both balances now aim the latest register of each branch, not its mean, at
the target, and hold the target to a limit from the pin.

- The clock tree stage times the branches on the fitted clock wire figures
  of flow/tree_rc.tcl, which on run r23's tree came within -0.22 to +0.15
  ns of the extracted latency of every branch (the spine's figures, -0.22
  to +0.19 ns). It pads no branch past CLOCK_TREE_LIMIT, 3.20 ns at ss from
  the pin, which leaves the spread of that estimate below the balance's
  limit. The tap padding on the spine's figures is unchanged.
- The balance on extracted wires pads each branch's latest register up to
  the latest functional register, held to CLOCK_BALANCE_LIMIT, 3.40 ns from
  the pin. It counts each clkbuf_2 at 0.23 ns, near the top of the 0.18 to
  0.25 ns at which run r23's 139 balance buffers of that cell ran once
  extracted (mean 0.20 ns), so that a chain falls short of the target
  rather than past it. The nominal 0.15 ns with a sixth added, which the
  pass counted before, is what took clock_free_north_2_1 past the target.
- The ECO setup and resize passes repair to a margin of 10 ps
  (ECO_SETUP_MARGIN), and a setup pass counts as settled only at that
  margin.

The SRAM clock pins keep their branches, stay in both balances and in the
clock report. A leaf buffer of their own ahead of the SRAM pins, as the
register branches have, was not added: section 3 shows that the pin, its
wire and the gate are not what makes the branch slow.

On run r23's detailed placement the changed clock tree stage put in 465
delay cells (872 before) and 2,184 clock cells in all (2,591 before). On
its own fitted estimates the latest register of every branch reads 2.953
to 3.375 ns from the pin (3.113 to 3.471 ns on run r23's tree, read the
same way). 105 branches read above the limit once the delay cells are
legalized, 8 of them with no delay cell, the latest of which is u_gate_blk
north 7 gate 0 (3.375 ns). On run r23's antenna database the changed
balance would put 149 buffers in (384 in run r23).

5 Pins without an access point
==============================

Release 1.2's antenna stage stopped twice with DRT-1231 and started again,
which cost 31 minutes::

   [ERROR DRT-1231] Pin u_estimator.taps_q\[827\]$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_transform.u_output_tracker.out_index\[6\]$_DFFE_PN0P_/RESET_B does not have access point

Neither the power grid nor the cells that the antenna rounds move are the
cause. A copy of release 1.2's routed database, with one unrelated two-pin
net routed again and nothing else changed, stopped on the same two pins.
The cause lies in the router's first iteration on a routed block, which
cuts the block into squares of 7 gcells (48.3 um) and loads the kept wires
of every square. A square wire end (no extension) that lies on a square's
edge and inside a pin of its own net brings that pin into the square
beyond the edge, and the router stops where none of the pin's access
points lies in that square. The RESET_B pin of sdfrbp spans x 6.445 to
10.175 um in the cell, and its access points lie at x 6.59, 6.67 and
10.03 um. The first route of both failing nets reached the pin from the
east along its own met1 track and cut the wire at cell x 10.12 um, exactly
on a square's edge. The first route never stops this way, because it has
no kept wires, and a net that is routed whole loses the square end.

A scan of release 1.2's routed database for square wire ends on a square's
edge inside a pin of their own net, with no preferred access point across
the edge, finds exactly the two failing nets (24 s), and finds none on the
databases of the later stages. Each incremental route now routes the nets
that this scan finds whole (edge_pin_nets in flow/reroute.tcl), in the
antenna rounds, the ECO passes and the rerouting of open nets. On a copy of
the routed database, antenna round 0 with those two nets routed whole
passed the point where the stage had stopped, and its first two iterations
left 2,337 and 318 markers, the counts of release 1.2's third try.

Run r25's ECO setup pass, which ran this scan, still stopped once::

   [ERROR DRT-1231] Pin u_estimator.taps_q\[8\]$_DFF_PN0_/RESET_B does not have access point

It stopped in the router's third iteration, whose squares are shifted
against the first's by some gcells, so the scan now counts wire ends on
every gcell edge (commit dea927f). On the pass's input it then names three
nets, that one among them, and on release 1.2's routed database the same
two as before.

No placement or grid change removes the cause. The taps stand every
13.8 um, two gcells, so the flops packed against them sit at a few offsets
in their gcell: 538 of the 3,488 sdfrbp flops have the pin's east end on a
gcell edge and 76 on a square's edge. A padding of one site on the flops'
left would make the case rarer at a cost of about 3,488 sites, and would
still leave clock gate and inverter pins exposed. The restart of the stage
stays as a fallback.

6 Global placement
==================

On release 1.2's input at 3 threads, the stage took 2,955 s. The two
timing-driven passes took 2,741 s of it and the Nesterov iterations about
160 s. Their repair_design took 952 and 500 s, because each resize of a
scan flop rebuilt the Steiner tree, parasitics and delays of the
10,711-pin scan_en net (about 3 s each, seen every 2 to 3 s in a debugger
during pass 1), although the net is constant in functional mode. With the
scan enables taken off their nets for the placement and put back after it,
the same input took 1,793 s.

The table below compares the two placements, each run once.

===========================================  ===============  ===============
Figure                                       Before           Scan enables off
===========================================  ===============  ===============
stage time at 3 threads                      2,955 s          1,793 s
repair_design in the two passes              952 + 500 s      163 + 74 s
HPWL, all nets                               2.745e6 um       2.766e6 um
clk_smp WNS at the stage                     -2.654 ns        -2.391 ns
setup TNS at the stage, ideal clocks         -88.58 ns        -81.02 ns
clk_smp WNS after the repair stage           -0.256 ns        -0.162 ns
setup TNS after the repair stage             -4.14 ns         -2.33 ns
area after the repair stage                  2,533,036 um2    2,533,852 um2
===========================================  ===============  ===============

The remaining time lies in the first pass's rebuffering of 92,817 driver
pins (839 s) and its set-up (262 s), which counts the supply pins of every
synthesis buffer. Removing the synthesis buffers ahead of the placement
crashed the placer (SIGSEGV) as the rebuffering began, so it was left out.
The placer's worst slack of -11 ns is the 11 ns input delay of unloaded
AHB inputs (ahb_burst, ahb_prot and others), not a path, and it flattens
the net weights of the real critical nets. That was not changed.

Run r26 took the change (commit 6677472) from a clean clone at 6 threads,
beside run r25. Its global placement took 1,674 s and read -2.391 ns, as
above, and every stage passed up to the global route, whose timing repair
stopped::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (152, 35) usage=65535 limit=2200

The stop repeats exactly at 2, 3 and 6 threads. The edge (152, 35) lies in
ordinary logic 43 um below u_ring, with no macro edge, clock trunk or
non-default rule near it (the block has none). A buffer on the gcell
boundary there (place25342) was removed by the repair and put back by its
rollbacks five times, and the edge's usage went below zero. The stage runs
repair_timing inside its own incremental global route bracket, while
repair_timing opens an incremental route of its own, so the router most
likely receives every change twice. With repair_timing moved out of the
bracket, as in the stock flow, the same database passed the stage with no
overflow (-0.470 ns at ss on the stage's estimates, against -0.564 ns for
release 1.2's placement with the bracket). That was run once on this one
placement, and not on release 1.2's placement or past global route. So the
placement change was taken out again (commit c727602), and both changes
wait for a run of their own through the routed stages.

7 Where release 1.2's run spent its time
========================================

Release 1.2 took 6 h 8 min at 8 threads from the clean clone to the final
database, beside another run at 4 threads. The write times of the stage
databases and the stage logs give the times below.

===================  ========  ==================================================
Stage                Time, s   What takes the time
===================  ========  ==================================================
global placement     2,674     the two timing-driven passes (section 6)
repair               747       repair_design and repair_timing
global route         1,354     routing and the setup repair on its estimates
detailed route       4,059     pin access 549 s, then the iterations
antenna              4,344     two tries of 900 and 948 s stopped with DRT-1231
                               (section 5), then the third try with two routes
clock balance        3,327     384 buffers and 4,206 nets routed again: pin
                               access 383 s and routing 908 s, then an antenna
                               round with pin access 488 s and routing 299 s
ECO setup            2,712     80 cells changed, 818 nets routed again: two
                               routes, each with pin access (466 and 499 s)
ECO resize           1,523     one route, pin access 516 s
other stages         1,328     synthesis to scan, stitch, detailed placement,
                               clock tree to scan hold, ECO hold and scan, final
===================  ========  ==================================================

Every detailed route on the routed block starts with pin access of all
about 140,000 instances, 6.5 to 8.5 minutes at 8 threads however few nets
it routes. Release 1.2 ran nine such routes after the first (two of them in
the stopped tries), about 72 minutes of pin access. Most nets that the
clock balance routes again belong to the cells beside a new buffer, which
are routed again so that a new neighbour cannot take their access point.
Fewer balance buffers (section 4) therefore shorten that stage as well.

8 Run r25 through the clock balance
===================================

Run r25 carried run r23's build on in a clone of commit b515e2b, with
`make build/flow/final.odb NUM_CORES=8`, beside run r26 and the runs of
sections 5 and 6. Make started at the clock tree stage. From the clock
balance on, the clone also held flow/reroute.tcl, flow/antenna_rounds.tcl
and flow/eco.tcl of commit 6677472 (the routing of section 5), copied in
while the antenna stage ran; the antenna stage's first try ran without
them. The run stage by stage:

===================  ========  ==================================================
Stage                Time, s   Result
===================  ========  ==================================================
clock tree           289       465 delay cells, 2,184 clock cells
global route         710       setup at ss -0.388 ns on its estimates (release
                               1.2: -0.564 ns)
detailed route       4,560     no marker
antenna, try 1       1,058     stopped with DRT-1231 on
                               u_transform.u_output_tracker.out_index\[6\]/RESET_B
                               (net33572), without the routing of section 5
antenna, try 2       4,618     46 and 5 nets over the ratio in two rounds, 0 left
clock balance        4,116     406 buffers, 4,312 nets routed again, no open net
ECO setup, try 1     1,310     83 drivers sized up, 8 buffers, and
                               repair_timing found no endpoint to repair at
                               the 10 ps margin (RSZ-0098); stopped with
                               DRT-1231 in the router's third iteration
                               (section 5)
===================  ========  ==================================================

The scan of section 5, run on this run's routed database, finds exactly
net33572, the net on which the first try stopped.

Before the balance the latest register of every branch read 2.873 to
3.417 ns at ss from the pin on extracted wires (run r23: 2.947 to 3.498
ns). The balance's target was the limit, 3.40 ns. A branch that took one
clkbuf_2 moved by 0.129 to 0.283 ns (mean 0.175 ns, 318 branches), and one
that took two by 0.305 to 0.396 ns. After the balance the branches read
3.080 to 3.444 ns, and two are above 3.40 ns:
u_gate_blk north 4 gate 1 (3.161 ns before, one buffer that ran 0.283 ns,
3.444 ns after) and clock_free_north_1_5 (3.414 ns, no buffer), a register
branch of tap north 1, whose tap carries four pad cells from the clock
tree stage and whose gate drives 34 registers through four leaves.

The balanced database was extracted at tt and ff (flow/extract.tcl) and
read by scripts/clock_report.tcl in both modes and by
scripts/stage_timing.tcl for hold at ff (runs/excerpts/r25_clock_balance.txt). These are the figures after the
clock balance and before the ECO setup, resize, hold and scan-hold passes.

======  ======  =================  =================  ==========  ==========  ======
Mode    Corner  clk_smp latest,    clk_blk, clk_eq    Worst skew  Crossing    Report
                ns from the pin    latest, ns                     skew
======  ======  =================  =================  ==========  ==========  ======
func    ss      3.414              3.444, 3.290       0.361       0.244       pass
func    tt      1.899              1.950, 1.860       0.255       0.192       pass
func    ff      1.270              1.295, 1.234       0.180       0.141       pass
scan    ss      3.444 (clk_scan)   -                  0.443       -           pass
scan    tt      1.950 (clk_scan)   -                  0.306       -           pass
scan    ff      1.295 (clk_scan)   -                  0.211       -           pass
======  ======  =================  =================  ==========  ==========  ======

Against release 1.2 at the same point (run r24's balanced database), the
latest register at ss moved from 3.501 to 3.414 ns for clk_smp and from
3.507 to 3.444 ns for clk_blk. The skew at ss rose from 0.276 to 0.361 ns
in functional mode and from 0.324 to 0.443 ns in scan mode, within 0.5 ns,
because the balance buffer now falls short of its target rather than past
it. Hold at ff reads -0.0005 ns on one endpoint in each mode before the
ECO hold passes, which repair hold after the balance.

9 Setup paths of release 1.2
============================

scripts/setup_endpoints.tcl read release 1.2's final database with its
hand-off parasitics at ss in functional mode. Its worst endpoint equals the
sign-off slack check's (+0.0004 ns). The twenty worst endpoints fall into
four classes, all clk_smp to clk_smp and none through an SRAM
(runs/excerpts/r23_setup_endpoints.tsv).

==============================  =========  ================  ==========================================
Class (start to end)            Endpoints  Slack, ns         Worst stage (cell, ns)
==============================  =========  ================  ==========================================
u_sequencer to u_sequencer,     9          +0.0004 to        _147368_ (a21boi_4), 0.532; _147900_
feeder tap_value                           +0.203            (o31ai_4), 0.569
u_estimator to u_sequencer,     2          +0.011, +0.192    _130220_ (a221oi_2), 0.636; _130397_
feeder tap_sample                                            (a221oi_4), 0.636
input port to u_output skid     8          +0.125 to         hold38372 (dlygate4sd3_1), 1.308, a hold
                                           +0.154            buffer on m_axis_tready
input port to u_input framing   1          +0.127            input164 (buf_8), 0.413
==============================  =========  ================  ==========================================

Only the two feeder paths are within 0.1 ns of a miss. The ECO setup pass
of release 1.2 began at +0.001 ns and ended at 0.000 ns on the flow's own
extraction, so nothing stood between its repair and the sign-off. The pass
now repairs to +0.010 ns (section 4); whether it reaches that margin
without a new hold, slew, load or antenna miss is judged in the run that
takes the pass.

10 Not run or open
==================

- Run r25 was stopped in the ECO setup pass by the end of the session, so
  the ECO passes, the final stage, the sign-off command and the own checks
  did not run on it. The figures of section 8 are those after the clock
  balance. The 10 ps margin of the ECO setup pass was not seen in a run.
- The twenty worst setup endpoints after the ECO passes were read for
  release 1.2 only (section 9).
- The placement change of section 6 and the global route change that it
  needs were each run once, on one placement, and not through the routed
  stages.
- The scan of section 5 over every gcell edge was run on four databases
  outside a stage, not yet inside one. It judges by preferred access
  points; the restart stays for any other case.
- Branch tables were read in functional mode at ss only.
- The runs of sections 5 and 6 and run r26 ran beside run r25, so the
  stage times of section 8 are not those of a run with nothing beside it.
