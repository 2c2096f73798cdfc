==========================================================
Run r11: slew, load and antenna repair after routing
==========================================================

1 Runs
======

Run r11 repairs the slew, load and antenna misses that run r10 left after
routing. It builds on run r10's databases in a folder of its own and signs
nothing off. Four pieces were run, each at 4 threads:

- Timing of run r10's final database (sign-off's own SPEF) and of its ECO
  setup pass (eco_setup.odb, extracted afresh with flow/extract.tcl at tt and
  ff, the pass's own SPEF at ss), with the functional constraints, the cell
  Liberty of each corner and the flow's SRAM views. A script of the run
  traced every pin over its slew or capacitance limit to its net, driver
  and loads. It is not part of the repository.
- The antenna stage on a copy of run r10's detail_route.odb, run directly:

  .. code-block:: text

     FLOW_BUILD=build/elec_dev FLOW_VIEWS=build/elec_dev/views FLOW_INPUT=detail_route \
     FLOW_STAGE=antenna openroad -no_init -no_splash -threads 4 -exit flow/antenna.tcl

- The repair and detailed placement stages on a copy of run r10's
  stitch.odb, with the SRAM output buffers of flow/sram_buffers.tcl.
- Global routing, detailed routing and the antenna stage on a copy of run
  r10's scan_hold.odb, with the lighter repair at global route of section 5.

The copies of detail_route.odb and scan_hold.odb carry the SRAM input gate
areas of section 4, written into their macro views before the run, since a
database keeps the views that it was built with.

2 Slew and load misses by cause
===============================

Each miss was put in the first class below that fits its net. Diodes count
as decisive when the pin would pass with their load taken away, the slew
scaled by the net's load. The table gives pins over the 0.75 ns slew limit,
with their nets in parentheses and pins over a capacitance limit after the
plus sign. Sign-off counts every pin of a slow net, so a net that carries
dozens of diodes counts dozens of times.

======================================  ===========  ===========  ===========  ===========  ===========  ===========
Class                                   r10 ss       r10 tt       r10 ff       ECO ss       ECO tt       ECO ff
======================================  ===========  ===========  ===========  ===========  ===========  ===========
A  diodes decisive                      261 (19) +2  0            46 (1)       130 (6)      0            0
B  long net with diodes, weak driver    480 (29)     157 (4)      0            40 (3)       0            0
C  repair buffer on a long net          37 (17)      0            0            4 (3)        0            0
D  logic gate on a long net             57 (23)      0            0            12 (6)       0            0
E  SRAM output on a long route          +1           +1           +1           +1           +1           +1
F  ECO buffer, undersized               0            0            0            145 (16) +7  40 (8) +1    29 (6)
G  scan hop from a flop output          100 (10)     0            0            0            0            0
Total                                   935 (98) +3  157 (4) +1   46 (1) +1    331 (34) +8  40 (8) +2    29 (6) +1
Worst slew, ns                          1.897        1.140        0.775        3.704        2.155        1.446
======================================  ===========  ===========  ===========  ===========  ===========  ===========

The r10 totals equal sign-off's (935, 157 and 46 pins, 3, 1 and 1 over
capacitance), and the ECO total at ss equals the pass's own report (339).
No clock net misses. The classes are the following.

- A and B are nets that the repair at global route loaded with diodes, 1 to
  75 on a net. That repair ran 8 rounds with a 50% margin and placed 9,870
  diodes, up to 88 on one net. The worst net (net24784, a buf_4 driving
  344 fF of wire and 45 diodes) reads 1.897 ns.
- C and D are drivers too small for the wire that routing gave them: repair
  buffers (buf_2 to buf_12) on 97 to 384 fF, and gates such as nor2_1 or
  o21ai_0 on 6 to 162 fF.
- E is u_ring.u_macro/dout0[1]. Placement estimated 14.2 fF on it against the
  SRAM's 27.56 fF max_capacitance, but the route to its one flop detoured
  to 67 fF of wire, and global routing added 7 diodes (76.0 fF in all).
- F are the buffers that the ECO's repair_design added. The pass reads
  extracted wires, but the nets that it creates have no wire estimate
  (EST-0027), and its new buffers came out far smaller than their wire
  needs: ten clkbuf_1 and clkbuf_2 cells
  drive 108 to 269 fF of wire (1.07 to 3.70 ns), and six buf_6 and buf_8
  cells drive parts of the diode-laden nets that they split (0.77 to
  0.93 ns).
- G are scan hops, where a flop's output reaches the scan input (SCD) of
  the next flop of its chain far away (42 to 216 fF), beside its functional
  loads.

The ECO cut classes A to D and G from 935 to 186 pins at ss, but added
class F, so that its worst slew is about twice run r10's.

3 SRAM outputs
==============

flow/sram_buffers.tcl, sourced by the repair stage before repair_design,
puts a buf_4 against every SRAM output whose estimated load passes half of
its max_capacitance in the SRAM Liberty copy (27.56 fF on dout0 and dout1
of all three macros), outside the macro halo on the pin's edge, and keeps it
from later repair. The figures of run r10's repair stage and of the same
stage with the buffers are compared below.

==========================================  ==========  ===============
Repair stage                                r10         with buffers
==========================================  ==========  ===============
SRAM outputs buffered at the pin            0           164 of 248
capacitance misses found by repair_design   112         12
buffers added by repair_design              707         432
setup at ss, clk_smp, ns                    0.004       0.004
design area, um2                            2,531,044   2,530,215
==========================================  ==========  ===============

After detailed placement every such buffer stands within 12.6 um of its
pin, and the largest SRAM output load is 5.2 fF on placement estimates. In
run r10 19 of the 248 connected outputs reached more than 80% of the limit
once routed, among them the 76 fF of dout0[1]. Of the outputs left
unbuffered, none came above 80% of the limit in run r10.

4 Antennas on the routed block
==============================

4.1 SRAM input gate area
------------------------

Each input pin of the SRAM LEF copies now carries the gate area that it
drives inside the macro, traced through the macro's netlist in the PDK
(libs.ref/sky130_sram_macros/spice). The three macros agree.

============================================  =====================================  ==================================  ========
Pins                                          Gate inside the macro                  Devices, W x L um                   Area um2
============================================  =====================================  ==================================  ========
din0, addr0, addr1, wmask0, csb0, csb1, web0  D of sky130_fd_bd_sram__openram_dff    nfet 1 x 0.15, pfet 3 x 0.15        0.600
clk0, clk1                                    A of pinv_6, first stage of pdriver_1  pfet 1.12 x 0.15, nfet 0.36 x 0.15  0.222
============================================  =====================================  ==================================  ========

No input pin reaches a diffusion. The assumed 0.06 um2 was ten times too
small, so nets into SRAM inputs read up to ten times their true ratio. On run
r10's detail_route.odb check_antennas finds 59 nets with 0.06 um2 (9 of them
into SRAM inputs) and 50 with the traced areas (none into SRAM inputs).

4.2 Repair and rerouting
------------------------

The antenna stage now repairs the routed block in rounds. Each round takes
out the decap within ANTENNA_CLEARANCE (3 um) of each sink over the ratio
(for an SRAM input, from its pin and past the halo), inserts diodes at the
sinks with a 10% margin, and routes again incrementally in the manner of
the ECO passes: global_route -start_incremental, wires destroyed only on
nets whose pins changed and on the signal nets of cells that abut a new
diode, global_route -end_incremental and detailed routing. A pin left
without an access point (DRT-1231) loses its net's wires and the router
starts again. The rounds on run r10's detail_route.odb are listed below
(reports/antenna_rounds.rpt).

=====  ============  ======  ==============  =============  ===============
Round  Nets over     Diodes  Decap cells     Nets routed    Router markers
                             taken out       again          after routing
=====  ============  ======  ==============  =============  ===============
0      50            80      427             613            0
1      4             5       16              38             0
=====  ============  ======  ==============  =============  ===============

No net is over the ratio after round 1, and no router marker is left. The
stage took 2,225 s at 4 threads, with detailed routing three times (once
more after a DRT-1231 on u_estimator.taps_i[241]$_DFF_PN0_/RESET_B). The 85
diodes added no slew or load miss: the stage's result reads 914, 157 and 46
pins over at ss, tt and ff, against 935, 157 and 46 on run r10's final
database.

Setup at ss reads -0.429 ns after the stage, against -0.344 ns on run r10's
antenna.odb with the same extraction, on the same endpoint
(u_sequencer.u_feeder.tap_sample[4]). The router re-laid trunk wires that
the stage did not touch: clock_south_west_net came out with 7 resistor
segments and 239 ohm in place of 10 and 254 ohm, and the capture clock of
that endpoint arrives 0.16 ns earlier. The ECO setup pass of run r10 shows
the same trunk wire (7 segments, 239 ohm), so its rerouting moved the
trunk in the same way.

5 Antennas at global route
==========================

With the routed block now repaired, the repair at global route is lighter:
3 rounds with a 20% margin (ANTENNA_ITERATIONS, ANTENNA_MARGIN), against 8
rounds with 50%. Global routing, detailed routing and the antenna stage were
run with it from run r10's scan_hold.odb. The table compares that chain with
run r10's route followed by the same antenna stage (section 4.2). Run r10's
global route counted the SRAM inputs at 0.06 um2, and its count after
detailed routing is taken again with the traced areas.

=============================================  ==============  ==============
Figure                                         8 rounds, 50%   3 rounds, 20%
=============================================  ==============  ==============
diodes placed at global route                  9,870           2,543
nets over the ratio at global route            2               7
setup at global route, ss, ns                  -0.389          -0.124
nets over the ratio after detailed routing     50              74
antenna stage: rounds, diodes added            2, 85           3, 162
antenna stage: nets over, router markers       0, 0            0, 0
antenna stage time at 4 threads, s             2,225           2,514
pins over slew at ss, tt, ff                   914, 157, 46    303, 0, 0
pins over capacitance at ss, tt, ff            3, 1, 1         0, 0, 0
worst slew at ss, ns                           1.892           1.167
setup at ss after the antenna stage, ns        -0.429          -0.364
=============================================  ==============  ==============

Detailed routing took 3,914 s at 4 threads and converged with no marker.
The 303 pins left at ss lie on 76 nets (classes A 60, B 84, C 50, D 72 and
G 37 pins), for the ECO setup pass that follows in the chain.

6 Open
======

- The ECO's new buffers (class F) need wire estimates before repair_design
  in flow/eco.tcl, or a second setup pass on the new extraction that can
  resize them. Neither was run.
- The ECO passes reroute about a thousand nets, and run r10's setup pass
  left 60 nets over the antenna ratio after it, which no later stage
  repairs. The antenna stage names its reports after the stage, so that it
  can run again as a stage after the ECO passes.
- The ECO passes route incrementally as the antenna stage does, and leave
  clock nets open in the same way (section 7): run r10's setup pass left 7,
  among them clock_north_west_net and clock_south_west_net, so its slack
  (-0.272 ns) was read with parts of the tree cut off. They need the same
  check and rerouting, which they now share with the antenna stage in
  flow/reroute.tcl.
- The repair stage's content stamp in flow/flow.mk now lists
  flow/sram_buffers.tcl.
- The SRAM output buffers are kept from repair (dont_touch), so that every
  later global_connect warns once for each (ODB-0383).
- The comment over the repair at global route in flow/global_route.tcl
  still says that no repair after detailed routing converges.
- Not run: the chain from placement with the SRAM output buffers through
  routing (their effect on routed loads rests on placement estimates), the
  ECO passes on the new antenna results, and sign-off. Sign-off's antenna
  check reads the SRAM gate areas from the LEF copies in the final
  database, so it will count 0.600 and 0.222 um2 from the next run on.

7 Open clock nets after incremental routing
===========================================

In run r12 three rounds of the routed-block repair cleared all 56 antenna
nets with no router marker, but the sign-off's parasitics check then found
14 tap driver nets of the clock tree open, whole after detailed routing and
broken after the rounds (runs/r12_signoff.rst, section 3), and the rounds
were turned off. The same happens on run r10's database, and the router
causes it, not the repair. Detailed routing of run r10's detail_route.odb
with one net to route (the net of the pin without an access point) left
clock nets open without a marker, more of them with the trunk's rule kept.
The counts below come from the extracted SPEF, as nets whose resistors do
not join all their pins.

=================================================  ==========  ================
Case                                               Open nets   After rerouting
=================================================  ==========  ================
one net routed, trunk rule dropped                 4           0
one net routed, trunk rule kept                    74          not tried
run r10's ECO setup pass                           7           not tried
antenna round 0 on run r10's route                 6           0
antenna round 0 in the chain of section 5          4           0
=================================================  ==========  ================

Every open net is a trunk or tap net of the clock tree. The antenna stage
now checks after each round: a copy of the block is extracted in a session
of its own, and each open net, or net with pins and no wire, loses its
wires and is routed again whole, at most three times before the stage
stops with an error. One rerouting closed them all in every round run. With
that check ANTENNA_ROUNDS is 5 again. The check and the rerouting are in
flow/reroute.tcl, which the ECO passes (clock balance, setup, hold, scan
hold) run after their own routing too. The repair at global route stays at 8
rounds with a 50% margin, as in run r12, since the lighter setting of
section 5 has not been through a run with the rounds on.
