============================================================================
Run r16: a root per band, fitted clock wire estimates, ECO electrical repair
============================================================================

1 What was run
==============

Run r16 collects the analyses and trials that led to commit 144e242 and the
clean-clone run of that flow. Each part below names the database that it
read. The analysis scripts (OpenROAD sessions that read a database with the
ss_100C_1v60 Liberty views, the functional constraints and propagated
clocks) are not part of the repository.

- Run r14's final database with its hand-off SPEF at ss: the clock root and
  the first trunk stages, the pins over slew, and the SRAM output over its
  load (section 2).
- The same database with placement estimates of the wires under five sets of
  clock wire figures, against the SPEF (section 3).
- Four clock tree trials on run r14's detailed placement, each the
  clock_tree stage at 2 or 3 threads (section 4).
- The ECO setup pass of commit 144e242 on run r14's clock balance result, at
  4 threads (section 5).
- A clean-clone ``make signoff`` of commit 9576dbc at 8 threads (section 6).

2 Run r14's root and slew misses
================================

One clkbuf_16 root (widened to three cells beside the pin) drove both bands:
about 1.4 mm of wire to each band's first trunk stage (three and four
clkinv_16) and seven inverter inputs. On the extracted wires at ss:

==========================================  =======  ========  ===========
Point                                       Arrival  Slew ns   Note
                                            ns
==========================================  =======  ========  ===========
clk_smp at the root inputs                  0.120    0.153     buf_4 drive
root output                                 0.556    0.360
north trunk_1 inputs (1.10 mm east,         0.879    1.230     over 0.75
0.35 mm north)
south trunk_1 inputs                        0.822    1.184     over 0.75
north trunk_1 output (falling)              1.303    0.229
band roots' inputs at the strip middle      -        0.77      six inputs
==========================================  =======  ========  ===========

The root's wire took 0.32 ns and its slow edge cost the first trunk stage
0.42 ns, against about 0.25 ns for the later stages.

The 333 pins over slew at ss lie on 29 nets. Eleven nets of about 0.5 mm
carry 15 to 42 antenna diodes each and one load (eight of them the
delay_write inputs of the first transform stage), driven by buf_4, buf_6 or
clkbuf_8: about 300 pins, 0.75 to 1.09 ns. Three are the root and first
trunk nets (19 pins), a few are 1 mm nets with buf_6 or buf_12 repeaters,
and two are logic cells at their largest size (a211oi_4, o2111ai_4).

The SRAM output u_chan.u_macro/dout1[0] was over its load (50 fF against
27.56). At the repair stage placement put its one load beside the pin
(estimated 5.7 fF, under the buffer threshold of half the limit), but the
route runs about 0.5 mm (47 fF and 173 ohm extracted).

3 Clock wire estimates against extraction
=========================================

Placement estimates from the tree on use set_wire_rc on clock nets. The
table compares them with the hand-off SPEF on run r14's final database at
ss: the output of the latest tap driver (clock_tap_north_2) and the latest
clk_smp register.

===================================  ==========  =============
Clock wire figures                   Latest tap  Latest clk_smp
                                     ns          register ns
===================================  ==========  =============
extracted (SPEF)                     3.133       4.201
platform met3 and met4 (157 ohm/mm)  2.651       3.885
300 ohm/mm, 0.18 pF/mm               2.759       3.986
350 ohm/mm, 0.18 pF/mm               2.836       4.062
350 ohm/mm, 0.20 pF/mm               2.953       4.188
400 ohm/mm, 0.20 pF/mm               3.036       4.270
===================================  ==========  =============

Commit 144e242 takes 400 ohm/mm and 0.2 pF/mm (flow/tree_rc.tcl): the tap
0.10 ns early and the latest register 0.07 ns late, where the platform's
figures were 0.48 and 0.32 ns early, which is why run r14's balance at the
tree aimed 0.6 ns below what the routed tree gave.

4 Tree trials
=============

Each trial ran the clock_tree stage on run r14's detailed placement with the
fitted figures. The target is the mean latency of the slowest functional
branch at ss on placement estimates, to which the stage balances every
branch.

=====  ===========================================  ==============  ======
Trial  Tree                                         Branch means    Target
                                                    ns              ns
=====  ===========================================  ==============  ======
A      run r14's tree (stages 1.5 mm apart)         3.182 to 4.129  3.968
B      stages 1.0 mm apart                          3.348 to 4.282  4.121
C      stages 0.75 mm apart (the same repeater      3.348 to 4.282  4.121
       count as B once the inverter count is even)
D      a clkbuf_16 root per band beside the pin     3.072 to 4.004  3.843
=====  ===========================================  ==============  ======

Closer stages cost more in cells than they save in wire (B, C), as run r11's
model found for single loads. A root per band (D) saves 0.125 ns on the
slowest branch. D is the tree of commit 144e242; its roots widen to three
cells each, so the block pin drives six clkbuf_16 inputs (45 fF) where it
drove three. In trial D the slowest functional branch is a clk_blk gate
branch (3.843 ns) and the slowest clk_smp branch reads 3.771 ns, so the
clk_smp limit of 3.5 ns is not within reach of this tree. A trial run of
the stages from the tree to global routing at 6 threads gave the same
clock_tree figures and was stopped.

5 ECO setup pass on run r14's clock balance result
==================================================

The ECO setup pass of commit 144e242 read run r14's clock_balance.odb. Its
electrical repair sized up 76 drivers and put a buffer against one SRAM
output, leaving 81 pins over slew or load in its own view (7 of them the
trunk inputs of run r14's single root, which that database still has).
repair_design then found 14 slew and 1 load misses on its estimates and put
in 8 buffers, and repair_timing took setup at ss from -0.019 to +0.055 ns
before routing.

.. code-block:: text

   when     repair       slack_ns   electrical
   before   setup          -0.019          916
   after    setup           0.061           94

   round    nets  diodes   decap rerouted opened  markers
   0           9      12      24       92      0        0
   1           1       1       0        4      0        0
   2           1       1       0        7      0        0
   3           2       2       2        9      0        0
   4           1       1       0        2      0        0

   1 nets over the ratio after 5 rounds

Against run r14's own setup pass (+0.001 ns, 344 pins over slew or load in
the same view, and 9 antenna nets after the chain), the pass ended at
+0.061 ns with 94 pins and 1 antenna net. The net left over is net37236, the
scan clock enable of thirteen clock gates, at
u_clocks.u_gate_blk.u_cell_south_7_0/SCE (met1 side-area ratio 1750 against
400). The router ran the branch into that pin on met1 for about 350 um
(runs of 242 and 109 um), and each round put one diode in, 17 to 22 um
from the pin where the rows had room, which the router joined to the net
through met2, so that the met1 piece on the gate never carried a diode. Rounds of diodes placed where
the rows have room do not mend such a net; a diode against the pin, or a
route that leaves the pin upward, would.

6 The clean-clone run
=====================

Commit 9576dbc (144e242 with the specification and pending rows) was cloned
into an empty folder and ``make signoff NUM_CORES=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` started, then ``make handoff``. Its pending list
drops the antenna row on the strength of the rounds in every ECO pass;
section 5 shows that a net can survive them, so its verdict may fail on the
antenna check, and the row was put back on main afterwards.

The run went through synthesis, placement and the tree stages as run r15
did (global placement and repair at about the same times; clock repair ended
at +0.003 ns where run r15's ended at -0.057). Its global routing stage
started repair_timing at -1.354 ns and 370 failing endpoints (run r15:
-1.320 ns, 297) and was still in that repair 2.5 hours later, where run
r15's whole stage took 16 minutes. No figure of this run stands beyond that
point; run r17 continued its build.

The stall was traced on a copy of its scan_hold database, running the
global_route stage with the repair's progress printed. Stack samples showed
the incremental global router on every repair move collecting the nets near
an overflowed gcell and routing them again (getCongestionNets, called when
overflow remains and congestion is not allowed), from about the 120th move
on. With overflow allowed during the repair, the same database repaired in
677 s at 6 threads, and with 5 overflow iterations a move as well in 521 s
at 8 threads, both to -0.340 ns with 17 endpoints failing, and the global
route after the repair had no overflow. Commits b232abe and c3b0520 put
both settings into the global_route stage (flow/global_route.tcl).
