==============================
Stint-FDE integration notes
==============================

1 Design
========

Stint-FDE is delivered as one flat sky130hd block, ``stint_fde``, that
equalizes one polarization of the modem. It contains eight OpenRAM macros
(sky130_sram_macros) and the logic of the five units, and runs on an 80 MHz
sample clock (clk_smp) with two clocks divided on the block, clk_eq (40 MHz)
and clk_blk (20 MHz). A 50 MHz fabric clock (hclk), asynchronous to the other
three, serves the AHB-Lite registers. The block is a long strip that sits
between the front end to the north and the demapper to the south. Its ports
and registers are given in the Stint-FDE interface, sections 1 to 3.

The block has two modes, functional (func) and scan shift (scan), and is timed
at three corners. Whether a given build is signed off is shown by the verdict
of ``make signoff``. Until that verdict is SIGNOFF PASS, signoff/pending lists
every open item with its figure, and runs/runs.rst records the runs behind
each figure.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` builds the views from the final database into
build/flow/handoff/. They are listed in the table below.

==========================  ==================================================
File                        Contents and source
==========================  ==================================================
stint_fde.gds               layout with the standard cells and the PDK's SRAM
                            GDS merged in (KLayout, from the final DEF)
stint_fde.lef               abstract view with antenna areas
                            (flow/abstract.tcl)
stint_fde.v                 gate netlist without supply pins, fill, decap
                            and tap cells (flow/abstract.tcl)
stint_fde_MODE_CORNER.lib   timing model of each mode (func, scan) at each
                            corner (flow/views.tcl)
stint_fde_CORNER.spef       extracted parasitics, one per corner
                            (flow/extract.tcl)
func.sdc, scan.sdc          the block's constraints for both modes, with the
                            reference register of each port budget named
                            (flow/handoff_sdc.tcl)
crossing_skew.rpt           crossing skew report (section 2.4)
check_handoff.rpt           read-back of every view (section 2.5)
==========================  ==================================================

Each SPEF and each Liberty view is written in an OpenROAD session of its
own, one mode and corner per session. With several corners loaded in one
session the fast view would take the slow clock-to-output delays, which
hides hold misses at the top, and the read-back (section 2.5) fails on such a
view. The Liberty views are timed without the SDC's port driving cells, so
that the top's own drivers are not counted twice, and their supply pins VDD
and VSS are given as pg_pin groups at the corner's voltage. The extraction gives each via the
kit's typical cut resistance, which the technology LEF leaves out. The
netlist with supply pins (fill and tap cells left out) is written beside the
others as build/flow/final_power.v and is not copied into the hand-off
folder.

The abstract view is written by write_abstract_lef with the occupied layers
bloated, which covers li1 to met4 with one obstruction over the whole
outline. Its met5 obstruction is removed, since met5 holds only the supply
straps and these are the abstract's supply pins on met4 and met5. The clock
pins clk_smp and hclk are marked USE CLOCK, and every signal pin carries the
gate and diffusion areas of the cell pins that its net reaches inside the
block (ANTENNAGATEAREA, ANTENNADIFFAREA), taken from the cells' LEF. The nine
unused inputs (ahb_burst, ahb_prot, ahb_mastlock and ahb_trans[0]) reach no
cell and carry neither. The metal of those nets inside the block is not
given.

The hand-off SDC files are the committed constraints with the one difference
that they stand alone. The committed files find the reference register of
each port budget with ``at_mean_arrival`` of the sign-off installation. The
hand-off files name that register instead, as found on the routed block with
all three corners loaded, and list the mean clock arrival from the block pin
at each corner in a comment beside it. They set the clocks propagated. On
run r10, read with the netlist and the SPEF of each corner, they gave the
setup and hold slack of sign-off to within 4 ps.

2.2 Corners
-----------

The corners of the hand-off and of sign-off are listed in the table below.

=============  ===================  ==================  =======================
Corner         Cells                Parasitics          Role in the flow
=============  ===================  ==================  =======================
ss_100C_1v60   sky130_fd_sc_hd ss   max RC rules        setup
tt_025C_1v80   sky130_fd_sc_hd tt   nominal RC rules    typical (clock slew,
                                                        power, static drop)
ff_n40C_1v95   sky130_fd_sc_hd ff   min RC rules        hold
=============  ===================  ==================  =======================

The SRAMs have one typical view, which serves every corner (section 10).

2.3 Sign-off
------------

``make signoff`` builds the layout where it is out of date, runs
``signoff run signoff/stint_fde.toml`` into build/signoff/full/ and then the
project's own checks. These write the insertion delay and skew of each mode and corner to
build/checks/clock_MODE_CORNER.rpt (scripts/clock_report.tcl), write the
crossing skew report (section 2.4) and run the
floorplan and scan check on the final database. The figures of the sign-off
command, including clock_latency_ns, clock_skew_ns, setup_slack_ns,
hold_slack_ns and ir_drop_pct, stand in build/signoff/full/report.json.

2.4 Crossing skew report
------------------------

``make signoff`` writes the skew across the crossings between clk_smp,
clk_eq and clk_blk to build/checks/crossing_skew.rpt, and ``make handoff``
copies it into the hand-off folder. scripts/crossing_skew.tcl runs one
OpenROAD session for each mode and corner on the final database, with the
SPEF of that corner, because with several corners loaded a generated clock's
latency mixes them. In scan mode clk_scan reaches every register, so the
registers are sorted by the clock branch that serves them.

For each direction between two of the clocks, every timed endpoint of a flop
on the capturing clock is paired with each flop of the launching clock in its
fan-in. The latency of a flop is the late arrival of its active edge from the
block pin (the opening edge for a lockup latch), and the skew of a pair is
the capture latency less the launch latency. A negative skew means that the
capturing flop is clocked first. SRAMs and ports are left out. The report
gives the number of endpoints and pairs in each direction and the latencies
of the pair with the largest skew. The script fails where a skew is over
0.6 ns, where a direction other than clk_blk to clk_eq has no path, or where
it cannot run. clk_blk and clk_eq meet only in the weight SRAM.

The figures of run r28 (release 1.4) are listed in the table below. Each
skew is the one of larger size of both modes, and the counts are those of the
functional mode. In
scan mode the reset synchronizer is bypassed, which leaves 200 and 169
endpoints from clk_smp to clk_eq and clk_blk.

==================  =========  =====  ============  ============  ============
Crossing            Endpoints  Pairs  ss skew, ns   tt skew, ns   ff skew, ns
==================  =========  =====  ============  ============  ============
clk_smp to clk_eq   449        542    0.230         0.101         0.072
clk_smp to clk_blk  2,623      3,071  -0.208        0.136         0.093
clk_eq to clk_smp   83         115    0.205         0.098         -0.061
clk_eq to clk_blk   50         310    -0.170        -0.097        -0.065
clk_blk to clk_smp  152        7,465  0.305         0.162         -0.107
==================  =========  =====  ============  ============  ============

2.5 Read-back
-------------

``make handoff`` ends with scripts/check_handoff.py, which reads every view
back once and writes the result to check_handoff.rpt in the hand-off folder.
It fails where a view is missing or empty, where a tool reports an error or
does not finish, or where one of the checks in the table below fails.

===============================  ========  ===================================
View                             Tool      Check
===============================  ========  ===================================
stint_fde.lef                    OpenROAD  class BLOCK, every signal pin on
                                           its edge and layer (section 3.2),
                                           supply pins on met4 and met5 only,
                                           obstructions over the outline on
                                           met1 to met4 and none on met5
stint_fde.lef with stint_fde.v   Python    signal pins equal to the
                                           netlist's ports, with the same
                                           directions; an antenna area above
                                           zero on every pin that the
                                           netlist connects, on no other
stint_fde.gds                    KLayout   one top cell stint_fde, outline
                                           equal to the abstract's, no empty
                                           cell, eight SRAMs, a label on
                                           every pin shape of the abstract
stint_fde.v, SPEF, Liberty and   OpenSTA   for each mode and corner, netlist
SDC                                        linked, SPEF read and every loaded
                                           driver annotated, SDC read, all
                                           without warning, Liberty pins
                                           equal to the netlist's ports
Liberty, three corners of a      Python    the same delay arcs at each
mode                                       corner, every delay longer at ss
                                           than at tt and at tt than at ff
func.sdc, scan.sdc               Python    no sourced file, environment
                                           variable, file command or
                                           absolute path
crossing_skew.rpt                Python    one verdict for each mode and
                                           corner, each PASS
===============================  ========  ===================================

The OpenSTA sessions also record the worst setup and hold slack and what
check_setup reports. For run r28 (release 1.4) every check passed, with setup
+0.033 ns at ss and hold +0.022 ns at ff in functional mode. In scan
mode hclk, which the clock mux deselects, carries the tester's input budget
like the other inputs. Release 1.0's scan.sdc left it without a delay, which
check_setup reported.

2.6 Release 1.4
---------------

Release 1.4 (commit 638c528, run r28) is signed off: the sign-off verdict is
SIGNOFF PASS, with no pin over slew or load and no net over the antenna
ratio at any corner, and the project's own checks pass, the clock reports
included. No target of the specification is missed. The figures of earlier
releases are in their run records (runs/r27_release.rst for release 1.3).

3 Outline, pins and layers
==========================

3.1 Outline
-----------

The core is a 5:1 strip sized at 45% starting utilization from the flat
synthesis, of the size that Stint-FDE specification section 16.1 gives. A
margin of about 10 um, snapped to rows and sites, surrounds it. The exact
outline is the SIZE of the abstract view. The final area and utilization of a
build are recorded in runs/runs.rst.

The eight macros stand in one row across the middle of the strip, west to
east u_ring, u_dly0, u_dly1, u_freq, u_wgt, u_chan, u_time and u_dec, with
their bottom edges aligned and the last one flush with the east edge of the
core. The 60 um channels between them are kept free of logic. The row splits
the logic into a south and a north band.

3.2 Pins
--------

Pins are placed by interface, as listed in the table below. The end of an
edge is 15% of its length, and no pin comes within 20 um of a corner.

======================================  =====  ==============================  =====
Ports                                   Edge   Position                        Layer
======================================  =====  ==============================  =====
s_axis_* (front end)                    north  west end                        met2
m_axis_* (demapper)                     south  east end                        met2
clk_smp, rst_smp_n                      west   20 um window at mid-height      met3
hclk, hresetn, ahb_*, irq               west   north half, from 20 um above    met3
                                               mid-height
test_mode, scan_en, scan_in, scan_out   west   south half, up to 20 um below   met3
                                               mid-height
======================================  =====  ==============================  =====

3.3 Layers
----------

Signals route on met1 to met4, and the clock nets on met3 and met4. The supply
grid uses met1, met4 and met5 (section 4). The block's signal pins are on met2
and met3 and its supply pins on met4 and met5.

The abstract view covers li1 to met4 with one obstruction over the whole
outline. met5 has no obstruction, so that the supply pins on it stay open to
the top, but it carries supply straps over the whole core, so the top can
route no wire across the block on any layer. Top-level signals between the
north and south sides must go around the strip.

4 Supply
========

The block has one voltage domain with the nets VDD and VSS. The cells' VPWR
and VPB and the SRAMs' vccd1 join VDD, and VGND, VNB and vssd1 join VSS. The
grid is listed in the table below.

=======  ===========================  ==========  ==========
Layer    Shapes                       Width um    Pitch um
=======  ===========================  ==========  ==========
met1     rails along the cell rows    0.48        row
met4     straps between and beside    1.6         27.14
         the macros
met5     straps over the whole core   1.6         27.2
=======  ===========================  ==========  ==========

The met5 straps cross each macro and join its met4 ring. The straps of both
layers extend to the block boundary and are the block's supply pins. The
block takes power where the chip grid meets it, at the met5 strap ends on the
west and east edges and at the met4 strap ends on the north and south edges.

The static drop limit is 3% of the supply on each rail, computed with 6 mW in
every SRAM (signoff/stint_fde.limits.toml). The block's figure takes its met5
pins as held at the supply, so it covers the drop inside the block only. The
drop of the chip grid up to the block's pins adds to it, so the chip's limit
must be shared out between the two levels. The measured
figure of a build is ir_drop_pct in build/signoff/full/report.json.

5 Clocks
========

5.1 Clock pins and domains
--------------------------

Two clocks enter the block, clk_smp and hclk. The clocks inside the block are
listed in the table below (Stint-FDE specification, section 13.1).

=========  ==================================  =========  ====================
Clock      Source                              Period ns  Setup uncertainty ns
=========  ==================================  =========  ====================
clk_smp    port clk_smp                        12.5       0.375
clk_eq     clock gate output, edges 1 2 5      25         0.75
           of clk_smp
clk_blk    clock gate output, edges 1 2 9      50         1.5
           of clk_smp
hclk       port hclk                           20         0.6
clk_scan   port clk_smp, scan mode only        50         1.5
=========  ==================================  =========  ====================

Hold uncertainty is 0.05 ns for every clock.

clk_smp enters at mid-height of the west edge. clk_eq and clk_blk are gated
pulses of clk_smp made on the block by integrated clock gates
(sky130_fd_sc_hd__sdlclkp_4) under a two-bit phase counter. All three rise
together on every fourth clk_smp edge, and their high time is 6.25 ns. No
divided clock leaves the block, and every clocked port is timed on clk_smp or
hclk. The top therefore needs neither the divided clocks nor their phase.

hclk is asynchronous to the other three. Configuration and status cross
between hclk and clk_smp inside the block by four-phase handshakes
(Stint-FDE specification, section 12), so the top has no path between the two
clocks through the block.

In test mode a clock multiplexer (u_clocks.u_hclk_mux.u_cell, a
sky130_fd_sc_hd__mux2_4) replaces hclk with clk_smp for the register block,
so that the test clock reaches every register. In functional mode it passes
hclk.

5.2 Clock structure
-------------------

flow/clock_tree.tcl builds the clk_smp tree by hand (Stint-FDE
specification, section 16.3). Each band has a root of two
sky130_fd_sc_hd__clkbuf_16 side by side, 30 um east of the clk_smp pin at
mid-height of the west edge, and one straight spine along the band's centre
line of four stages of two to four sky130_fd_sc_hd__clkinv_16 side by side,
about 0.93 mm apart. No clock wire crosses the macro row. Eight clkbuf_16
taps per band stand on the spine's line at equal intervals, and a tap behind
an odd number of stages has an inverter ahead of it, so that the clock is
not inverted. The last stage carries the three farthest taps, and every
other tap is delayed to their arrival by clock buffers. The spine routes
on met3 and met4 without a non-default rule. The tree is drawn over the
outline in runs/clock_tree.png.
Releases 1.0 and 1.1 built each band's trunk as a balanced H into the
eight taps instead (flow/clock_htree.tcl).

Every register sits behind a branch gate fed by its tap. A divided clock's
gate is cloned for each group of its registers and keeps the original's
enable. The free clk_smp groups get the same gate cell with its enable tied
high, so that all three clocks see the same insertion delay. Each gate drives
at most four sky130_fd_sc_hd__clkbuf_16 leaf buffers, and the SRAM clock
pins have gates of their own. The hclk registers get a local tree behind the
multiplexer. Clock buffers (clkbuf_1 and clkbuf_2) ahead of the branch
gates then bring the mean latency of each branch up to that of the slowest
functional one, on placement estimates at the tree and again on extracted
wires after routing. In scan mode the multiplexer takes clk_smp from a tap
of its own on the root net of its band, padded like the others, so the hclk
registers are balanced with every other register in scan mode. Functional
hclk is not affected.

5.3 Insertion delay and skew
----------------------------

The top must treat the block's clock pins (clk_smp and hclk) as the roots of
the block's trees. The block's registers see a clock edge one insertion delay
after it reaches the pin, and the top balances its own registers against
that. The insertion delay of a build is given by the Liberty views of each
corner and by the clock reports build/checks/clock_func_CORNER.rpt and
build/checks/clock_scan_CORNER.rpt that ``make signoff`` writes. Those
reports list, for each clock, the earliest and latest latency, the mean and
the skew, and the skew across each crossing between clk_smp, clk_eq and
clk_blk.

The block holds insertion from the pin to 3.5 ns for clk_smp and to 4.0 ns
for the divided clocks, and skew to 0.6 ns within each domain and across each
crossing. scripts/clock_report.tcl fails where one is missed. It counts a
register's latency from the pin: the register's clock arrival less the
pin's own arrival at the same corner and derate (Stint-FDE specification,
section 16.3).

The constraints put a sky130_fd_sc_hd__buf_4 driving cell on every input,
clk_smp and hclk included, which stands for the chip's clock driver. Its
delay is not part of the block's insertion, and the top must add the delay
of its own driver into the pin's load. The pin's arrival after that cell and
the pin's load, read on the routed release 1.4 tree (run r28), are listed in
the table below. The load is that of
the two band roots and the wire between them and the pin.

=============  ============  ============  ==============  ==============
Corner         Arrival       Arrival       Pin load, cell  Pin load, wire
               late ns       early ns      inputs pF       pF
=============  ============  ============  ==============  ==============
ss_100C_1v60   0.180         0.162         0.0395          0.0106
tt_025C_1v80   0.108         0.097         0.0395          0.0101
ff_n40C_1v95   0.078         0.070         0.0398          0.0094
=============  ============  ============  ==============  ==============

The hclk pin drives the hclk multiplexer's input alone: 0.203 ns at ss after
the driving cell, with 0.0024 pF of cell input and 0.0549 pF of wire.

The figures of run r28 (release 1.4), on extracted wires, are listed in the
table below, with insertion counted from the pin. Every insertion and skew
is within its limit at every corner, in both modes.

=============  ==========================  ==========================
Corner         Worst insertion, ns         Worst skew in a domain, ns
=============  ==========================  ==========================
ss_100C_1v60   3.460 (clk_smp)             0.416 (clk_smp), 0.416 (scan)
tt_025C_1v80   1.950 (clk_blk)             0.264 (clk_smp), 0.271 (scan)
ff_n40C_1v95   1.295 (clk_smp)             0.185 (clk_smp), 0.185 (scan)
=============  ==========================  ==========================

From the pin, the insertion of clk_blk at ss is 3.448 ns and of clk_eq
3.334 ns. The hclk registers see 1.433 ns at ss from their pin. The skew
across a crossing is at most 0.305 ns at ss (section 2.4).

5.4 Phase after reset
---------------------

The divided clocks start in one phase after rst_smp_n is released
(Stint-FDE specification, section 13.3). Edges are counted on clk_smp from
edge 0, on which the reset synchronizer's output rises. That is the second
edge after the release, or the third when the release falls within the
synchronizer's setup and hold window. Until edge 0 the counter is held at 0
and both divided clocks are low. The first edges are listed in the table
below.

=====  =======  ============  ============
Edge   Counter  clk_eq        clk_blk
=====  =======  ============  ============
0      0        low           low
1      1        low           low
2      2        first rise    low
3      3        low           low
4      0        rises         first rise
=====  =======  ============  ============

From then on the counter becomes n modulo 4 on edge n, clk_eq rises on every
even edge and clk_blk on every edge that is a multiple of 4. A reset of
hresetn alone leaves the phase as it is. No divided clock leaves the block,
so the phase concerns the top only where a model or a test follows the block
cycle by cycle.

``make gate-phase`` shows the phase in a four-state simulation of the final
netlist (tests/gate/run_phase.py). Every register starts unknown, rst_smp_n
is released at 0.05, 3.1, 6.3, 9.4 and 12.45 ns after a clk_smp edge, and one
more case resets hresetn alone once the clocks run. The simulation checks
every edge up to edge 96 and every copy of the two clock gates. Runs r10,
r12, r13, r14, r15 (release 1.0), r17, r18 (release 1.1), r23 (release
1.2), r27 (release 1.3) and r28 (release 1.4) pass it on their
synthesized and final netlists. The cell models have no
timing, so the third-edge case of a release inside the setup window is not
simulated.

6 Resets
========

The two resets are listed in the table below (Stint-FDE specification,
section 13.2).

==========  ======  ============================  ====================  ===============
Reset       Active  Assertion and release         Clears                Minimum length
==========  ======  ============================  ====================  ===============
rst_smp_n   low     asserted asynchronously,      datapath, streams     8 clk_smp
                    released through a two-flop   and flags
                    synchronizer in clk_smp
hresetn     low     release synchronous to hclk,  register block        4 hclk
                    timed as an AHB-Lite input
==========  ======  ============================  ====================  ===============

The minimum lengths count cycles of the reset's own clock, so clk_smp must
run while rst_smp_n is asserted and hclk while hresetn is asserted. Each reset
must also outlast the other side's answer to the handshake signals that it
drops, which takes three edges of the other side's clock. That is at most
60 ns for rst_smp_n and 37.5 ns for hresetn at the periods of section 5.1, and
both minimum lengths above cover it.

The specification sets no order between the two resets, and gives the effect
of each one alone. The register block keeps its values and accepts transfers
while rst_smp_n is asserted. While hresetn is low, ahb_readyout is high with
an OKAY response and no transfer is taken (Stint-FDE interface, section 2).
s_axis_tready is low while the sample side is in reset. After rst_smp_n, the
first block sent to the demapper is the fourth block completed in the ring
(Stint-FDE specification, section 10.3).

In scan mode the reset synchronizer is bypassed and the tester drives both
resets on the test clock.

7 Port timing
=============

The port budgets of the functional mode are listed by interface in the table
below. Each gives the minimum and maximum external delay in ns against the
named clock.

=============  ===============================================  ===  =======  =====  =====
Interface      Ports                                            Dir  Clock    Min    Max
=============  ===============================================  ===  =======  =====  =====
Front end      s_axis_tdata, s_axis_tvalid, s_axis_tuser        in   clk_smp  0.0    5.6
Front end      s_axis_tready                                    out  clk_smp  0.0    5.6
Demapper       m_axis_tdata, m_axis_tvalid, m_axis_tuser,       out  clk_smp  0.0    6.25
               m_axis_tlast
Demapper       m_axis_tready                                    in   clk_smp  0.0    6.25
AHB-Lite       ahb_sel, ahb_addr, ahb_trans, ahb_write,         in   hclk     0.0    11.0
               ahb_size, ahb_burst, ahb_prot, ahb_mastlock,
               ahb_ready, ahb_wdata, hresetn
AHB-Lite       ahb_rdata, ahb_readyout, ahb_resp, irq           out  hclk     0.0    11.0
Sample reset   rst_smp_n                                        in   clk_smp  0.0    0.0
Scan           scan_in[6:0]                                     in   clk_smp  0.0    2.5
Scan           scan_out[6:0]                                    out  clk_smp  0.0    2.5
Scan           scan_in[7]                                       in   hclk     0.0    2.5
Scan           scan_out[7]                                      out  hclk     0.0    2.5
=============  ===============================================  ===  =======  =====  =====

A maximum input delay is the time after the clock edge that the top's launch
and wire may take, and a maximum output delay is the time before the next
edge that the top's wire and capture need. The minimum of 0.0 ns means that
an input must stay stable until the edge and that an output may change from
the edge on. Paths from rst_smp_n end at its synchronizer and are bounded by
one clk_smp period (12.5 ns) with no hold check, since the reset is asserted
asynchronously. The scan ports shift only in scan mode and carry a budget in
functional mode as well, so that no path is left unconstrained. Each output
is loaded with 10 fF and each input is driven by a sky130_fd_sc_hd__buf_4.

Budgets count from the mean clock arrival at the block's registers, not from
the clock pin. The constraints take the register whose clock arrival is
nearest the mean at every corner as the reference of each budget (the
``at_mean_arrival`` procedure of /opt/signoff/sdc.tcl, which both SDC files
source). A top whose registers on these interfaces are clocked at the same
time as that mean sees the budgets as plain external delays.

8 Modes and case analysis
=========================

The two modes are set by case analysis on two ports, as listed in the table
below.

=======  =========  =======  ======================================================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  ======================================================
func     0          0        clk_smp, clk_eq, clk_blk, hclk
scan     1          1        clk_scan alone, on the clk_smp port at 20 MHz
=======  =========  =======  ======================================================

In scan mode the clock gates pass clk_smp through their test enable, the hclk
multiplexer selects clk_smp, and the reset synchronizer is bypassed. test_mode
is static in both modes. Only shift is constrained, so capture with scan_en
low in test mode is not timed by the block's constraints.

The exceptions of the functional constraints are listed in the table below,
each with its reason. A top that times the chip flat must carry them.

=========================================  ===========================================
Exception                                  Reason
=========================================  ===========================================
set_disable_timing on the A1 to X arc      the timer's check for registers on several
of u_clocks.u_hclk_mux.u_cell              clocks ignores the case analysis on the
                                           multiplexer's select
set_max_delay 12.5 -ignore_clock_latency   asynchronous assertion, release through
from rst_smp_n, with no hold check         the synchronizer in clk_smp
set_max_delay 12.5 -ignore_clock_latency   four-phase handshakes whose data comes from
between hclk and clk_smp, both ways,       holding registers that are stable before
with no hold check                         the request
=========================================  ===========================================

Every path among clk_smp, clk_eq and clk_blk is timed, with no clock groups,
false paths or multicycle paths between them. The SRAMs take a derate of 10%
early and late, and the other cells and the nets 5% (section 10).

9 Scan
======

Scan replaces every register except the first stage of each synchronizer,
which stays a plain flop so that no chain passes through it. The divider
counter is on the chains. After global placement flow/stitch.tcl stitches
eight chains by location, each from scan_in[n] to scan_out[n]. The registers
of each clock branch are ordered along the south band from west to east and
back along the north band.

The chains are listed in the table below.

=========  ==========================================================
Chains     Registers
=========  ==========================================================
0 to 6     clk_smp, clk_eq and clk_blk registers in one list ordered
           by clock branch, cut into equal pieces
7          the hclk registers alone
=========  ==========================================================

A chain among 0 to 6 changes clock branch at most twice. Where it does, a
lockup latch (sky130_fd_sc_hd__dlxtn_1, named scan_lockup_CHAIN_N), open
while the launching branch's clock is low, keeps the later branch from taking
the bit a cycle early.

The test clock is clk_scan on the clk_smp port, with a 50 ns period (20 MHz
shift). In scan mode every input and output, scan ports included, has a
budget of 0.0 to 10.0 ns against the test clock's mean arrival. The length of
each chain, its lockup latches and its branches are written to
build/flow/reports/scan_chains.rpt by the stitching stage, and the floorplan
check verifies them on the final database. The scan shift simulation shifts
every chain once as built and twice with the branch gates of two clocks
delayed by 10 and 20 ns (clk_eq and clk_blk, then clk_eq and clk_smp), so
that a chain that changes branch without its lockup latch loses a shift.

10 SRAM views
=============

The SRAM macros have only a typical Liberty view (TT, 1.8 V, 25 C), which the
flow and the hand-off views use at every corner. Their cells take a 10%
derate, early and late, in both modes, against 5% for the standard cells.
The views are copied at build time with two changes. The Liberty copies drop
the macros' 0.04 ns limit on input slew, which no driver meets at
ss_100C_1v60, and the SDC holds those inputs to 0.75 ns instead. The LEF
copies give every input pin a gate area for antenna repair. The GDS uses the
macros' layout from the PDK unchanged.

Every figure that rests on these views is an estimate. This covers the timing
of paths through the SRAMs at every corner, the Liberty arcs of the block
that pass through them, and the static drop, which is computed with 6 mW in
each SRAM.

11 Checks at the top level
==========================

The items below must be checked at the chip level.

1. The clk_smp and hclk pins are balanced as roots of the block's trees,
   using the insertion delay of the Liberty views at each corner.
2. The port budgets of section 7 are met at every corner in the functional
   mode, setup and hold, counted from the mean arrival at the block's
   registers.
3. hclk and clk_smp are treated as asynchronous at the top as well.
4. No wire is routed across the block, and the supply joins the met5 strap
   ends on the west and east edges and the met4 strap ends on the north and
   south edges.
5. The static drop of the chip grid up to the block's pins, added to the
   drop inside the block, stays within the chip's limit.
6. Both resets meet their minimum lengths with their clocks running, and
   hresetn is released synchronously to hclk.
7. In scan mode test_mode and scan_en are held at 1, the test clock runs at
   20 MHz or slower on clk_smp, and the eight chains are connected as in
   build/flow/reports/scan_chains.rpt.
8. Timing across the hierarchy is checked flat as well, with the block's
   netlist and the SPEF of each corner, since the Liberty views leave out the
   paths inside the block.
9. The hand-off SDC files are read with the block's clocks propagated. A
   top that times the block's ports against its clock pins converts the
   budgets with the mean arrivals listed in those files.
