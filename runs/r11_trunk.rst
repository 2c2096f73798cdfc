=====================================================
Run r11: clock trunk at ss, stage by stage, and trials
=====================================================

1 Runs
======

Run r11 builds nothing. It reads the routed database of run r10 (final.odb)
in OpenROAD with the ss_100C_1v60 Liberty views of the cells and SRAMs, the
functional constraints, propagated clocks and the hand-off SPEF of that
corner, loaded as scripts/clock_report.tcl loads them. A script walks clk_smp
from the port through all 106 clkinv_16 of the trunk (the trunk stages, both
splits, the band roots, the halving levels and the 68 tap drivers), takes
the routed wires of every output net from the database, and traces each of
the 10,476 registers of clk_smp, clk_eq and clk_blk back to its tap. The 197
hclk registers lie below the hclk mux and are left out. Delays carry the
constraints' 5% late derate, as in sign-off, unless marked otherwise. The
latest registers agree with the run r10 clock report (clk_smp 4.423 ns,
clk_blk 4.428 ns).

The walking script and the stage model of section 6 are not part of the
repository.

2 Trunk stages
==============

Every stage is a sky130_fd_sc_hd__clkinv_16. The table below follows the
path from the pin to the latest tap driver (clock_tap_north_3). Wire length
and layers are those of the stage's output net, load is split into input pins
and extracted wire, the wire delay runs to the next stage on this path, and
the arrival is at the stage output.

==========================  ======  ========================  ======  ======  =======  =======  ======  ======  =======
Stage                       Wire    Layers (um)               Pins    Wire    Slew in  Slew     Cell    Wire    Arrival
                            um                                pF      pF      ns       out ns   ns      ns      ns
==========================  ======  ========================  ======  ======  =======  =======  ======  ======  =======
clk_smp port (buf_4 drive)      36  met3 35                    0.041   0.005        -    0.211   0.165   0.000    0.165
clock_root                     684  met3 342, met4 331         0.036   0.084    0.211    0.148   0.217   0.018    0.381
clock_trunk_1                  718  met3 710                   0.041   0.093    0.152    0.147   0.189   0.021    0.588
clock_trunk_2                  737  met3 715, met4 18          0.036   0.133    0.152    0.195   0.225   0.026    0.834
clock_trunk_3                  735  met3 709, met4 20          0.082   0.129    0.200    0.221   0.258   0.036    1.119
clock_split_north              699  met4 691                   0.072   0.126    0.230    0.227   0.278   0.031    1.433
clock_north_root_west          711  met3 656, met4 49          0.041   0.126    0.233    0.185   0.249   0.026    1.713
clock_north_west               875  met3 663, met4 204         0.072   0.170    0.190    0.266   0.288   0.045    2.027
clock_north_west_1_1           931  met3 645, met4 260         0.082   0.175    0.278    0.266   0.312   0.066    2.384
clock_north_west_2_1_1         339  met3 309                   0.359   0.061    0.291    0.455   0.464   0.046    2.914
clock_tap_north_3              611  met3 316, met4 271         0.029   0.112    0.461    0.201   0.331   0.014    3.291
==========================  ======  ========================  ======  ======  =======  =======  ======  ======  =======

The earliest tap that serves registers (clock_tap_south_7) shares the first
four stages. From the south split on, its path reads as follows.

==========================  ======  ========================  ======  ======  =======  =======  ======  ======  =======
Stage                       Wire    Layers (um)               Pins    Wire    Slew in  Slew     Cell    Wire    Arrival
                            um                                pF      pF      ns       out ns   ns      ns      ns
==========================  ======  ========================  ======  ======  =======  =======  ======  ======  =======
clock_split_south               26  met2 8, met4 18            0.072   0.005    0.230    0.108   0.196   0.004    1.350
clock_south_root_east          728  met3 652, met4 74          0.041   0.121    0.108    0.169   0.183   0.025    1.537
clock_south_east               674  met3 663                   0.072   0.117    0.175    0.215   0.249   0.027    1.811
clock_south_east_1_1           677  met3 653                   0.082   0.098    0.220    0.194   0.251   0.029    2.090
clock_south_east_2_1_1         328  met3 325                   0.036   0.038    0.200    0.103   0.181   0.007    2.300
clock_tap_south_7              998  met3 777, met4 203         0.015   0.144    0.103    0.165   0.188   0.006    2.494
==========================  ======  ========================  ======  ======  =======  =======  ======  ======  =======

The met1 and met2 stubs at the pins (up to 25 um) are left out of the layer
column but counted in the length. The trunk runs east and west on met3 and
north and south on met4, with the width and spacing of the clock_trunk rule
(0.6 um each).

3 Trunk and local parts
=======================

Each tap's trunk part runs from the pin to the output of its tap drivers,
and its local part from there to the clock pin of its registers (delay cells,
gate, leaf buffer and their wires). The table below gives both for every tap.
The path length is measured along the stage positions from the pin.

=================  =======  =========  ======  ==============  ==============  ==============
Tap                Drivers  Registers  Path    Trunk ns        Registers ns    Local ns
                                       mm
=================  =======  =========  ======  ==============  ==============  ==============
clock_tap_south_1        1        295   5.00   2.552           3.845 to 4.085  1.29 to 1.53
clock_tap_south_2        5        773   5.02   2.707 to 2.771  3.953 to 4.168  1.20 to 1.43
clock_tap_south_3        6      1,038   5.03   2.748 to 2.816  3.969 to 4.141  1.15 to 1.35
clock_tap_south_4        6        914   5.00   2.715 to 2.755  3.905 to 4.078  1.16 to 1.36
clock_tap_south_5        5        497   5.02   2.657 to 2.690  3.842 to 4.131  1.16 to 1.44
clock_tap_south_6        4        540   5.01   2.592 to 2.601  3.801 to 3.998  1.21 to 1.41
clock_tap_south_7        1         60   5.01   2.494           3.786 to 3.933  1.29 to 1.44
clock_tap_north_0        1        211   5.67   2.769           3.945 to 4.166  1.18 to 1.40
clock_tap_north_1        5      1,170   5.66   2.894 to 2.934  3.967 to 4.174  1.07 to 1.27
clock_tap_north_2        8      1,078   5.68   3.190 to 3.276  4.195 to 4.428  0.98 to 1.20
clock_tap_north_3       10      1,706   5.68   3.176 to 3.291  4.064 to 4.308  0.80 to 1.10
clock_tap_north_4        8      1,490   5.68   2.954 to 2.992  3.877 to 4.110  0.90 to 1.13
clock_tap_north_5        5        616   5.67   2.775 to 2.834  3.866 to 4.096  1.04 to 1.28
clock_tap_north_6        1         78   5.68   2.605           3.960 to 4.029  1.36 to 1.42
clock_tap_north_7        1         10   5.68   2.582           3.861 to 3.862  1.28
=================  =======  =========  ======  ==============  ==============  ==============

clock_tap_south_0 has no load. Its output arrives at 2.416 ns.

At the earliest tap (south 7) the trunk takes 2.494 ns and the local part
1.29 to 1.44 ns, of which a clkdlybuf4s25_1 added by the balance gives
0.56 ns. At the latest tap (north 3) the trunk takes 3.176 to 3.291 ns over
its ten drivers and the local part 0.80 to 1.10 ns. The insertion limit is
missed at tap north 2, which carries the latest register of clk_smp and of
clk_blk. Their split is given below.

=========  ====================================  ========  ========  ========
Clock      Register                              Trunk ns  Local ns  Total ns
=========  ====================================  ========  ========  ========
clk_smp    u_sequencer.u_feeder.tap_sample[27]   3.271     1.152     4.423
clk_blk    u_estimator.taps_q[922]               3.225     1.203     4.428
=========  ====================================  ========  ========  ========

On the clk_blk path the gate (sdlclkp_4 into six leaves, 0.109 pF) takes
0.709 ns and the leaf 0.488 ns. About three quarters of the insertion is
therefore trunk.

4 Wire resistance and capacitance
=================================

The figures below come from the hand-off SPEF. Resistance is summed from the
driver to the load, vias included, and capacitance is the net's total.

=====================================================  ===============  ==============
Wire                                                   R ohm/mm         C pF/mm
=====================================================  ===============  ==============
met3, 0.6 um trunk, straight (clock_trunk_1, 718 um)   308              0.129
met4, 0.6 um trunk (clock_split_north, 699 um)         296              0.180
met4 run of clock_split_north alone (691 um)           232              -
21 trunk stages over 0.6 mm, per mm of stage spacing   296 to 588       0.12 to 0.27
                                                       (median 350)     (median 0.18)
met3, 0.3 um signal nets (three, 0.65 to 0.75 mm)      288 to 318       0.17 to 0.23
=====================================================  ===============  ==============

The extraction rules (rules.openrcx.sky130A.max.calibre of the PDK) hold one
width for met3 and met4 (0.3 um), with 0.232 ohm/um. The 0.6 um trunk wire
extracts at exactly that figure on its met4 run and with the same resistance
per length as minimum-width signal wires on met3. The extraction therefore
gives the double width no lower resistance. The trunk's lower capacitance per
length (0.12 to 0.19 against 0.17 to 0.23 pF/mm) is the effect of its
spacing. Per mm of stage spacing the figures are higher than per mm of wire,
because the routed wire runs up to 46% longer than the stage spacing.

5 Cost per mm
=============

The cost of a stage is its cell delay and the delay of its output wire,
divided by the distance to the farthest stage that it drives. The table below
groups the stages by load.

===============================================  ======  ==============  ==============
Stage load                                       Stages  ns/mm           Wire share
===============================================  ======  ==============  ==============
one clkinv_16 at 0.63 to 0.68 mm                      7  0.31 to 0.44    8 to 13%
                                                         (median 0.35)
two clkinv_16 (a split) at 0.63 to 0.70 mm           14  0.42 to 0.59    9 to 18%
                                                         (median 0.46)
four to ten tap drivers at 0.32 to 0.33 mm           10  0.88 to 1.56    7 to 12%
one tap driver at 0.32 mm                             6  0.56 to 0.61    3 to 4%
===============================================  ======  ==============  ==============

Without derate a single-load stage costs 0.33 ns/mm (median). The wire of a
0.7 mm stage takes 18 to 66 ps. Its own RC (R C / 2) is 10 to 15 ps, and the
rest is its resistance into the next input pins.

Along a whole path the time divides as follows.

==================================  ==================  ==================
Part                                clock_tap_south_7   clock_tap_north_3
==================================  ==================  ==================
path from the pin, mm               5.01                5.68
port driving cell (buf_4)           0.165               0.165
cells of single-load stages         0.995 (5 stages)    0.880 (4 stages)
cells of split stages               0.954 (4 stages)    1.136 (4 stages)
cell of the stage into tap drivers  -                   0.464
tap driver cell                     0.188               0.331
wires                               0.193               0.316
total, ns                           2.494               3.291
==================================  ==================  ==================

Cells take 85 to 86% of the trunk, wires 8 to 10% and the port's driving
cell 5 to 7%. The trunk is driver-limited. It costs 0.46 to 0.52 ns/mm from
the pin to the tap driver input, not 0.35 to 0.39, for four reasons: every
tap lies 5.0 mm (south) or 5.7 mm (north, through the channel) from the pin
along its path, four of the nine stages ahead of each tap drive a split, the
level-2 stage ahead of a crowded tap drives all of that tap's extra drivers
(up to ten, 0.36 pF of pins), and the driving cell that the constraints set
on every input, clk_smp included, adds 0.165 ns ahead of the root. The
clock report counts that cell in every insertion figure.

6 Two inverters per stage
=========================

Stages of two clkinv_16 in parallel were not built. Their cost was estimated
with OpenSTA and the ss Liberty on a chain of eleven stages joined by RC
ladders of 20 segments, with the median extracted wire of section 4 (350 ohm
and 0.18 pF per mm of stage spacing) and one stage as the only load of each
wire. Two inverters driving R and C are timed as one inverter driving 2R and
C/2 into one input pin, which is the same circuit cut along its axis of
symmetry. With the extracted R and C of clock_trunk_1 the model gives a
single stage 0.204 ns without derate, against 0.199 ns measured.

The table below gives the mean of four middle stages. The derated column
adds the constraints' 5%.

=========  ============  =========  ===========  =======  ========
Inverters  Spacing mm    ns/mm      ns/mm        Wire     Slew ns
                                    derated      share
=========  ============  =========  ===========  =======  ========
1          0.70          0.352      0.370        10%      0.19
1          1.00          0.325      0.341        13%      0.25
1          1.25          0.312      0.328        16%      0.29
1          1.50          0.309      0.325        18%      0.35
2          0.70          0.258      0.270        18%      0.12
2          1.00          0.231      0.243        23%      0.15
2          1.25          0.223      0.234        27%      0.18
2          1.50          0.221      0.232        30%      0.21
=========  ============  =========  ===========  =======  ========

On the straight run of clock_trunk_1 (324 ohm and 0.136 pF per mm) two
inverters cost 0.206, 0.195 and 0.190 ns/mm derated at 1.0, 1.25 and 1.5 mm.
If the extraction gave the 0.6 um wire half the resistance, they would cost
0.219, 0.204 and 0.196 ns/mm on the median wire. With two drivers the wire
takes a quarter to a third of each stage, so its resistance matters there,
though the extraction rules cannot show any gain from the width.

7 Trial trees
=============

The revised tree was tried on run r10's detailed placement
(detail_place.odb), one clock tree stage a trial at 3 or 4 threads, with the
committed flow of each step and the platform's clock wire figures
(flow/tree_rc.tcl) in place of extraction. The figure below is the mean
latency at ss of the slowest functional branch, which the balance makes the
latency of every branch. Run r10's own tree read 4.232 ns in the same way
and 4.423 ns on extracted wires.

=====  ======================================================  ==========  ==============
Trial  Tree                                                    Slowest     Branch means
                                                               branch ns   ns
=====  ======================================================  ==========  ==============
r10    trunk through the middle channel, single stages          4.232       3.169 to 4.422
1      one trunk per band, two clkinv_16 a stage, 1.25 mm,     3.949       2.739 to 4.050
       a split stage per band beside the root
2      no split stage, root and stages widened to an output    4.176       2.998 to 4.269
       slew of 0.15 ns
3      root clkbuf_16                                          4.007       2.799 to 4.099
4      taps and tap drivers clkbuf_16, 1.5 mm                  3.737       2.825 to 4.015
5      widened to 0.12 ns (up to six cells), hclk mux on its   3.920       2.970 to 3.920
       tap's input
6      widened to 0.18 ns (up to four cells)                   3.697       2.810 to 3.697
7      widened to 0.15 ns (up to four cells)                   3.748       2.825 to 3.748
8      gates of at most 36 registers within 200 um, 0.18 ns    3.511       2.813 to 3.718
9      as 8, widened to 0.22 ns                                3.506       2.802 to 3.685
=====  ======================================================  ==========  ==============

In trial 2 the root of four inverters loaded the pin's driving cell, whose
delay rose from 0.11 to 0.32 ns, and a buffer root (trial 3) took that back.
Taps of clkbuf_16 (trial 4) cut the load of a crowded tap's extra drivers on
the stage ahead of them by a factor of five. Widening more stages (trials 5
and 7) made the stages ahead of them slower by more than it gained. In
trial 6 the slowest branch's gate drove eight leaves and took 0.70 ns, where
one with two leaves took 0.39 ns, and smaller gate groups (trials 8 and 9)
brought the slowest branch to 3.51 ns. In trials 8 and 9 the latest branch
is the hclk registers in scan mode, 0.18 ns above the functional target.

Trial 9 is the committed tree. Its trunk reaches the taps at 2.28 to
2.42 ns (trial 4, the same trunk), so the trunk still takes about 0.9 ns more
than its 1.5 ns budget, and the local part is 1.1 to 1.3 ns. The sign-off's
structure and equiv checks pass on trial 9's database with the parallel
drivers listed (22 nets). It was not routed, extracted or run through LVS.

8 Findings
==========

The figures estimated for the trunk before this run are set against the
measurement in the table below.

================================  ==============  ============================
Figure                            Estimate        Run r10 at ss, derated
================================  ==============  ============================
one stage, one load, ns/mm        0.35 to 0.39    0.31 to 0.44 (median 0.35)
wire delay of a 0.7 mm stage      under 10 ps     18 to 66 ps
trunk wire R, ohm/mm              160             296 to 308
trunk wire C, pF/mm               0.215           0.12 to 0.19
two inverters per stage, ns/mm    0.23 to 0.25    0.23 to 0.24 (model)
pin to far tap, ns                1.5 to 1.8      2.49 to 3.29
================================  ==============  ============================

The single-stage figure holds. A clkinv_16 stage with one load costs 0.35 to
0.37 ns/mm derated at 0.7 mm, measured and modelled, and 0.33 ns/mm at
1.5 mm in the model, so spacing gains little. The wire does not cost only a
few ps, however. Its extracted resistance is about twice the estimate, and
it takes 8 to 18% of a stage with one driver and 23 to 30% with two.

Parallel stages at 1.0 to 1.5 mm reach 0.23 to 0.24 ns/mm on the median
wire. Over 5.2 mm that is about 1.2 ns, and with the port's 0.165 ns about
1.4 ns before any split. In this run a stage that drives a split costs about
30% more per mm than one with a single load, so the splits must be driven by
parallel stages too if the trunk is to stay near 1.5 ns.

Beyond the stage cost, every north path in run r10 runs 0.67 mm longer
through the channel crossing. At the latest tap the level-2 stage that drives
ten tap drivers takes 0.464 ns, where one that drives a single tap driver
takes 0.17 to 0.19 ns, and its slow output (0.455 ns) also slows the tap
driver (0.331 against 0.188 ns at the earliest tap).

9 Not checked
=============

Only the functional mode at ss was traced, with late arrivals. tt and ff
were not traced. The parallel-stage figures of section 6 come from a model,
and the trials of section 7 from placement estimates. No parallel stage was
routed or extracted in this run, and LVS and the sign-off's drive checks
have not read one. The model has straight wires, one load
per stage and no split, and it rests on the NLDM tables of the ss Liberty
view with OpenSTA's own delay calculation. Whether a wider trunk wire lowers
the delay cannot be shown with these extraction rules.
