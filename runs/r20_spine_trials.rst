==================================================
Run r20: spine per band, trials at the clock tree
==================================================

1 Runs
======

Each trial ran the clock tree stage (flow/clock_tree.tcl, 4 threads) on the
detailed placement of run r19 (detail_place.odb of a clean clone of commit
c705e21, which repeats run r18's placement), with the fitted clock wire
estimates of flow/tree_rc.tcl (400 ohm/mm and 0.2 pF/mm). The H tree of
release 1.1 is run r19's own clock_tree.odb, built by the same stage on the
same placement. scripts/clock_report.tcl then read each database at ss, tt
and ff in both modes on the same estimates, with insertion counted from the
pin (run r19, section 3). Nothing was routed or extracted in this run.

The trials are listed in the table below. Trial 3 was committed first
(commit 384114d). Trials 4 and 5 are clock tree stages of the full run (run
r22, commits 6c9d44f and b65a6a9), read here on the same fitted estimates
for comparison. Trial 5 is the committed tree.

=====  ========================================================  ==========  ======
Trial  Tree                                                      clk_smp     Skew
                                                                 at ss, ns   ns
=====  ========================================================  ==========  ======
H      release 1.1: band trunk, balanced H into eight taps        3.670       0.223
1      spine, four stages 1.25 mm apart, last stage just short    3.930       0.500
       of the farthest tap; polarity inverters and padding of
       clkinv_4; gates into up to six leaves
2      as 1, polarity inverters of clkinv_16, the pairs' last     3.542       0.424
       cell clkinv_16, at most four leaves a gate
3      as 2, last stage just short of the last three taps         3.224       0.311
       (stages 0.93 mm apart)
4      as 3, built on the extracted figures of a straight met3    3.398       0.421
       trunk (308 ohm/mm, 0.129 pF/mm) in place of the fitted
       ones, padding by clkbuf_8 buffers against a fixed target
5      as 4, without the trunk's double width and spacing rule    3.471       0.410
       and built on a minimum-width met3 wire (300 ohm/mm,
       0.2 pF/mm)
=====  ========================================================  ==========  ======

In trial 1 a polarity clkinv_4 drove a crowded tap's extra drivers, and the
last pad of a padded tap did the same. Their slews reached 0.3 to 0.55 ns
at the tap inputs, and the taps behind polarity inverters (taps 5 and 6 of
each band) came out latest. Gates of spread groups drove up to six leaves.
Trial 2 cured the slews and the fan-out, but taps 5 and 6 still set the
target, 0.1 to 0.25 ns after the farthest tap, because of their polarity
inverter. Trial 3 puts the last stage ahead of the last three taps, so that
no tap in the far part of the band needs one. Its polarity inverters stand
at taps 1 and 4, which are padded anyway.

Trial 4 is built on wire figures that make the spine faster than the fitted
ones, because near taps padded for wire delay that the routed spine does not
have would be late after routing, and the balance on extracted wires can
only add delay (run r22, section 2). On the fitted estimates its far taps
therefore read late: 3.398 ns and a skew of 0.421 ns at ss. On the figures
it was built with, its slowest branch has a mean of 3.229 ns with the pin's
0.157 ns in it. Trial 5 drops the trunk's routing rule, after which the
global route stage of run r22 had stopped twice (run r22), and is built on
the figures of a minimum-width met3 wire. On the fitted estimates it reads
3.471 ns at ss, with skew 0.29 to 0.41 ns in both modes at every corner
(0.364, 0.296 and 0.285 ns for clk_smp at ss, tt and ff, 0.410, 0.362 and
0.366 ns in scan mode).

2 Stage arrivals of trial 3
===========================

The arrivals along the south spine of trial 3 at ss, from the pin, are
listed in the table below (late, derated, rising edge at the pin). The
stages alternate edges.

=======================  ======  =====  ===========  ==========  ========
Stage                    x um    Cells  Input ns     Output ns   Input
                                                                 slew ns
=======================  ======  =====  ===========  ==========  ========
root (clkbuf_16)             29      3  0.000        0.408       0.287
spine 1 (clkinv_16)         587      3  0.500        0.760       0.523
spine 2                   1,517      3  0.846        1.076       0.398
spine 3                   2,449      3  1.169        1.400       0.391
spine 4                   3,379      3  1.490        1.743       0.413
taps 5, 6 and 7 inputs    3,479       -  1.768 to                 0.43 to
                          to 4,737       1.853                    0.47
=======================  ======  =====  ===========  ==========  ========

A stage takes 0.23 to 0.26 ns and its 0.93 mm of wire 0.09 ns, about
0.35 ns/mm on these estimates, against 0.23 ns/mm in run r11's model on the
median extracted trunk wire (350 ohm/mm and 0.18 pF/mm). The estimate's RC
per mm squared is 0.080 ns/mm2 against 0.063 in that model and 0.040 on the
straight met3 trunk that run r11 extracted (308 ohm/mm, 0.129 pF/mm), and
the far-end slews of 0.39 to 0.56 ns slow each next stage. The trial's
figures for the spine are therefore expected to fall on extracted wires,
which only a routed run can show. The farthest tap's output arrives at
2.343 ns (north) and 2.593 ns (south, after one pad pair), against the plan's
2.0 ns.

3 Both trees at ss, tap by tap
==============================

The trunk part of each tap (pin to the tap's outputs, padding included) and
the local part (tap output to the registers' clock pins) at ss in functional
mode are listed in the table below. clock_tap_south_0 serves no register in
either tree.

=================  =========  ==============  ==============  ==============  ==============
Tap                Registers  H trunk ns      H local ns      Spine trunk ns  Spine local ns
=================  =========  ==============  ==============  ==============  ==============
clock_tap_north_0        307  2.550 to 2.628  0.92 to 1.06    2.068 to 2.145  0.92 to 1.06
clock_tap_north_1      1,131  2.572 to 2.638  0.87 to 1.04    2.122 to 2.195  0.74 to 0.99
clock_tap_north_2      1,572  2.615 to 2.705  0.75 to 0.97    2.117 to 2.192  0.82 to 1.02
clock_tap_north_3      1,551  2.572 to 2.672  0.78 to 1.06    2.128 to 2.227  0.82 to 1.06
clock_tap_north_4      1,357  2.528 to 2.619  0.86 to 1.06    2.110 to 2.206  0.86 to 1.04
clock_tap_north_5        477  2.556 to 2.649  0.81 to 1.05    2.172 to 2.265  0.77 to 0.99
clock_tap_north_6         21  2.445           1.01 to 1.05    2.277           0.80 to 0.89
clock_tap_north_7         11  2.476           1.06            2.343           0.85
clock_tap_south_1        456  2.508 to 2.590  0.92 to 1.07    2.034 to 2.115  0.90 to 1.06
clock_tap_south_2        763  2.588 to 2.654  0.82 to 1.05    2.156 to 2.226  0.72 to 0.94
clock_tap_south_3      1,145  2.540 to 2.651  0.90 to 1.06    2.189 to 2.307  0.72 to 0.93
clock_tap_south_4        704  2.551 to 2.623  0.84 to 1.05    2.021 to 2.091  0.87 to 1.17
clock_tap_south_5        476  2.539 to 2.606  0.90 to 1.08    2.198 to 2.275  0.71 to 0.95
clock_tap_south_6        534  2.517 to 2.571  0.92 to 1.11    2.274 to 2.331  0.67 to 0.87
clock_tap_south_7          2  2.486           0.98            2.593           0.62
=================  =========  ==============  ==============  ==============  ==============

On these estimates the spine reaches its taps 0.3 to 0.5 ns before the H
does, and the local parts are alike (both trees build the gates and leaves
the same way). The spine's latest taps set the target, and the padding and
the branch buffers then hold every register within 0.31 ns of the latest
(2.913 to 3.224 ns).

4 Skew and insertion in both modes
==================================

The worst late insertion and the worst skew within a domain, over clk_smp,
clk_eq and clk_blk in functional mode and over every register (the hclk
registers included) in scan mode, are listed in the table below.

======  ======  ==========  ========  ==========  ========
Mode    Corner  H ins. ns   H skew    Spine ins.  Spine
                            ns        ns          skew ns
======  ======  ==========  ========  ==========  ========
func    ss      3.670       0.223     3.224       0.311
func    tt      2.295       0.148     1.946       0.276
func    ff      1.708       0.121     1.419       0.289
scan    ss      3.796       0.367     3.224       0.311
scan    tt      2.359       0.223     1.946       0.311
scan    ff      1.735       0.154     1.419       0.341
======  ======  ==========  ========  ==========  ========

The spine's skew is 0.24 to 0.34 ns at every corner and mode, within the
0.46 to 0.55 ns that the plan allows before the extracted balance pass. At
ff it does not shrink with the delays, because the spine's wire does not
speed up with the cells and the padded near taps then arrive early, as the
plan expected. In scan mode the hclk registers sit inside the spread (1.419
to 3.224 ns of clk_scan over all registers at ff and ss), where the H tree's
hclk branch was the latest at ss (3.796 ns).

The crossing skew at ss in functional mode is 0.199 ns at most on the spine
(clk_smp to clk_eq) against 0.199 ns on the H tree (clk_blk to clk_smp).

5 Decision and what was not checked
===================================

Trial 3 has the lower slowest branch (3.224 against 3.670 ns) with its skew
within budget at every corner and mode, so the spine went into the full run
(run r22), whose clock tree stage then became trial 4.
The H tree with a cause removed was not tried here, since the stage table of
release 1.1's trunk (run r19) was not finished when the full run had to
start.

These figures rest on placement estimates. The H tree's own insertion rose
from 3.670 ns here to 3.909 ns on extracted wires in run r18 (clock report
then counted from the ideal source), so the spine must be judged again on
the routed and extracted database. Hold, setup and routing of the spine
were not looked at in this run.
