=========================================================
Run r19: release 1.1 rebuilt, insertion from the pin, trunk
=========================================================

1 Run
=====

Run r19 is a clean clone of commit c705e21 (release 1.1) built with
``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on this
machine, beside other runs. It was stopped by hand in the antenna stage,
after detailed routing, because its remaining stages repeat run r18 and the
machine was needed for run r22. Its detailed placement served the trials of
run r20. Stage times at 8 threads, in seconds, were: global placement
2,661, repair 889, clock tree 279, global routing 1,785 and detailed routing
5,443, longer than run r18's because other runs shared the machine.

The rebuild follows run r18 where the two can be compared: the global route
stage's timing repair ended at -0.340 ns with 17 failing endpoints, as in run
r17's record (section 2.1) for the same inputs. The detailed-routed database
(detail_route.odb) was extracted at the three corners with flow/extract.tcl,
and the clock reports, the crossing skew reports and the stage table below
read it. It holds release 1.1's tree before the clock balance pass on
extracted wires and the ECO passes, which add delay cells below the taps and
do not touch the roots or the trunk.

2 Insertion counted from the pin
================================

Release 1.1's clock report (scripts/clock_report.tcl of commit c705e21)
counted each register's latency from the clock's ideal source, through the
driving cell that the constraints put on the clk_smp port. The present
report subtracts the pin's own arrival, read at the inputs of the cells on
the pin's net (the two band roots, about 35 um from the pin), at the same
corner and derate. Both reports were run on the same database and SPEF. The
worst late insertion over clk_smp, clk_eq and clk_blk and the pin's figures
are listed in the table below. The skew is the same in both.

======  ======  ===========  ===========  =========  =========  ========  ========
Mode    Corner  Old ins. ns  New ins. ns  Pin late   Pin early  Pins pF   Wire pF
                                          ns         ns
======  ======  ===========  ===========  =========  =========  ========  ========
func    ss      3.844        3.636        0.208      0.187      0.0474    0.0116
func    tt      2.190        2.064        0.126      0.113      0.0474    0.0109
func    ff      1.477        1.385        0.091      0.082      0.0478    0.0101
scan    ss      3.844        3.636        0.208      0.187      0.0474    0.0116
scan    tt      2.190        2.064        0.126      0.113      0.0474    0.0109
scan    ff      1.477        1.385        0.091      0.082      0.0478    0.0101
======  ======  ===========  ===========  =========  =========  ========  ========

In this database clk_smp reads 3.777 ns in the old way and 3.569 ns from the
pin at ss, and clk_blk 3.844 and 3.636 ns. Run r18's final clk_smp figure of
3.909 ns (old way) is therefore 3.701 ns from the pin, since the pin's net
and its roots are the same in both databases and the new figure is the old
one less the pin's late arrival. It still misses 3.5 ns.

The crossing skew report subtracts the pin's arrival for each edge (0.208 ns
rising and 0.131 ns falling at ss). Its rows are unchanged except where a
lockup latch opens on the falling edge: the worst func-mode clk_smp to
clk_eq skew at ss moves from 0.234 ns (a lockup latch) to -0.215 ns (two
flops). A first version that took the falling edge's arrival without its
clock edge time gave 6.4 ns of false skew on this database and failed, and
was corrected in commit 3d00797.

3 Stage table of the trunk
==========================

scripts/clock_stages.tcl walks clk_smp from the port, stage by stage, to the
latest tap driver output and to the earliest, with the routed wire by layer
from the database and loads, slews and delays at ss from the SPEF. Beside
each stage stands run r11's model of two clkinv_16 a stage on the median
extracted trunk wire. The path to the latest tap driver is listed below.

======================  ===========  =======  ========================  =======  =======  =======  =======  =======  =======  =======
Stage                   Cells        Wire um  Layers (um)               Pins pF  Wire pF  Slew in  Cell ns  Wire ns  Arrival  Next mm
======================  ===========  =======  ========================  =======  =======  =======  =======  =======  =======  =======
clk_smp port            buf_4 drive       90  met3 46, met1 23,          0.047    0.012        -    0.207    0.000    0.207     0.04
                                              met2 21
clock_root_north        3 clkbuf_16    1,605  met3 1,115, met4 452       0.123    0.225    0.267    0.401    0.125    0.608     1.42
clock_north_trunk_1     3 clkinv_16    1,725  met3 1,492, met4 203       0.245    0.317    0.579    0.310    0.185    1.043     1.44
clock_north_root_west   3 clkinv_16    1,637  met3 1,344, met4 267       0.163    0.250    0.683    0.315    0.150    1.543     1.27
clock_north_west_1_1    2 clkinv_16      919  met3 643, met4 257         0.163    0.162    0.526    0.316    0.074    2.009     0.63
clock_north_west_2_1_0  2 clkinv_16      469  met3 310, met2 91,         0.158    0.093    0.384    0.254    0.048    2.337     0.34
                                              met1 68
clock_tap_north_2_19    1 clkbuf_16      525  met3 262, met2 109,        0.026    0.101    0.284    0.454    0.020    2.839        -
                                              met4 106, met1 47
======================  ===========  =======  ========================  =======  =======  =======  =======  =======  =======  =======

The path divides as follows against the model over the same distances.

=======================  ======  ====  ========  ========  ========  =========
Part                     Stages  mm    Cells ns  Wires ns  Model ns  Excess ns
=======================  ======  ====  ========  ========  ========  =========
port driving cell        1       0.04  0.207     0.000     -         0.207
band root                1       1.42  0.401     0.125     0.330     0.196
stages into splits       3       3.34  0.941     0.409     0.801     0.549
stage into tap drivers   1       0.34  0.254     0.048     0.092     0.210
tap driver               1       -     0.454     -         -         -
pin to tap driver input  6       5.13  1.803     0.582     1.222     1.162
=======================  ======  ====  ========  ========  ========  =========

From the pin to the latest tap driver's input the trunk costs 0.464 ns/mm
(2.385 ns over 5.13 mm) and to the earliest 0.413 ns/mm (2.110 ns over
5.11 mm), against 0.238 ns/mm in the model. Of the latest path's 1.16 ns of
excess, 0.70 ns is in the cells and 0.26 ns in the wires, and the rest is
the port's driving cell. The causes, in the order of their size, are these.

- Pin load at the far end of long wires. The model has one two-inverter load
  (0.082 pF) at each wire's end. The splits drive two sets of drivers and
  the widened stages a third cell each, so the five trunk nets of the latest
  path carry 0.852 pF of pins against 0.41 pF in the model. Behind 1.3 to
  1.45 mm of wire the wide stages then receive slews of 0.53 to 0.68 ns
  against 0.18 to 0.21 ns in the model, which in the ss Liberty table makes
  each clkinv_16 0.14 to 0.18 ns slower, 0.4 to 0.45 ns over three stages.
  The wires' own excess is mostly their resistance into this load. On the
  placement estimates, taking away the other branch at each split made the
  tap output 0.121, 0.087 and 0.069 ns earlier.
- Widened stages loading the stage ahead, about 0.14 ns. The widening rounds
  judge a stage by the slew at its own output pin (0.12 to 0.20 ns here),
  while the next stage's inputs see 0.53 to 0.68 ns after the wire.
- The band root, a clkbuf_16 (two inverters in series), takes 0.40 ns and
  0.53 ns with its wire over 1.42 mm, 0.20 ns above a two-inverter stage.
- The stage into the crowded tap's twenty drivers (0.158 pF) takes 0.30 ns
  over 0.34 mm, and its slow edge makes the tap driver take 0.454 ns
  against 0.274 ns at the earliest tap. A clkinv_16 stage takes 0.19 to
  0.32 ns however short its wire, so the short hops of levels 1 and 2 cost
  0.45 to 0.89 ns/mm.
- The port's driving cell adds 0.207 ns, which the report now leaves out
  (section 2).
- Routed detours cost under 0.1 ns. The routed length is 1.25 times the
  distance on the latest path and 1.11 times on the earliest, and the
  model's median wire already holds a detour.

These parts overlap and do not add exactly. The split what-ifs were made
on placement estimates, since disconnecting pins of extracted nets changed
nothing or stopped OpenROAD. The what-if script is not in the repository.

The model's figure holds for a stage with one load on a straight wire. The
H tree pays for its splits in pin load and slow edges at every wide stage's
input, which a straight spine without splits does not have. That is the
cause that the spine of run r20 removes. An H tree with the cause removed
would need unsplit stages, which is the spine, so no such H tree was
tried.

4 Not run or open
=================

- The clock balance, ECO and final stages and the sign-off command were not
  run in run r19, and no hand-off views were written from it.
- Run r18's figure from the pin (3.701 ns) is derived from its old figure
  and this run's pin arrival, not measured on run r18's final database,
  which was not at hand.
- Only the functional mode at ss was walked stage by stage.
