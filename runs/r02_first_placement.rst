======================================
Run r02: first placement at E = 8
======================================

1 Run
=====

``make place`` on commit 6161b36 (EXCESS_SPAN = 8) with eight threads, into
its own build folder: ORFS flat synthesis, then the project's stages through
detailed placement. Timing is OpenSTA at ss_100C_1v60 with placement
parasitics (sky130A max RC rules), ideal clocks, 3% setup uncertainty and 5%
derates, from ``constraints/func.sdc``.

2 Figures
=========

The stage reports gave the figures below.

==================  =========  ==========  ==========  ===========
Stage               clk_smp    TNS (ns)    clk_eq      utilization
                    WNS (ns)               WNS (ns)
==================  =========  ==========  ==========  ===========
global placement    -3.708     -357.8      3.734       45.1 %
repair              -1.086     -109.5      2.744       50 %
detailed placement  -1.578     -127.6      2.758       50 %
==================  =========  ==========  ==========  ===========

clk_blk and hclk had 4.6 and 1.7 ns of setup slack. Hold with ideal clocks
was 0.58 ns or more in every clock group; the "asynchronous" group (reset
removal) showed -0.25 ns, which the clock tree changes and was not judged
here. Global placement took 1,791 s, repair 522 s and detailed placement
29 s. ``signoff run --early`` on the global placement passed lock,
constrained, exceptions, sdc and placement (taps); the floorplan check passed
11 of 11 items on the detailed placement.

3 Diagnosis
===========

The worst clk_smp endpoints at global placement were all in the twiddle
rotators, whose last cycle summed three 33-bit products, added the rounding
constant and saturated::

  u_transform.stages[3].rotator.u_rotator.sum_high[1]$_DFF_P_/CLK
  ... 66 cells ...
  u_transform.stages[3].rotator.u_rotator.out_data[19]$_SDFF_PN1_/D
  15.350 data arrival, 12.125 required, -3.71 slack

After repair the other groups of violations were the channel-frame tap read
(u_sequencer.u_feeder.estimator_tap_index through the estimator's tap
multiplexer, the channel-word multiplexer and the engine input multiplexer to
u_sequencer.u_feeder.tap_value, -1.04 ns) and m_axis_tready into the
sent-block counter (-0.71 ns).

4 Fix
=====

The RTL was changed while that is cheap: the rotator takes four cycles (the
three products are joined in one, then rounded and saturated in the next;
engine depth 21), the tap multiplexer has a cycle of its own in the feeder,
and the sent-block counter counts one cycle after the last transfer. Run r03
places the result.
