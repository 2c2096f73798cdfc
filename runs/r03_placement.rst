==========================================
Run r03: placement after the path fixes
==========================================

1 Run
=====

``make place`` with ten threads on commit 9fab193 (RTL of commit
319d9ec: four-cycle rotators, engine depth 21, the feeder's tap cycle and the
late sent-block counter), from a clean synthesis. Timing as in run r02:
ss_100C_1v60, placement parasitics, ideal clocks, 3% setup uncertainty, 5%
derates, 10% on the SRAMs. The first try of this run lost its global
placement database when the stage script was edited while it ran; it was
repeated from the saved scan database in a checkout of its own and gave the
same figures.

2 Figures
=========

The stage reports gave the figures below, with run r02 for comparison.

==================  =========  ==========  =========  ==========  ===========
Stage               r02 WNS    r02 TNS     r03 WNS    r03 TNS     r03 util.
==================  =========  ==========  =========  ==========  ===========
global placement    -3.708     -357.8      -1.922     -69.7       45 %
repair              -1.086     -109.5      0.005      0.0         50 %
detailed placement  -1.578     -127.6      -0.111     -0.185      50 %
==================  =========  ==========  =========  ==========  ===========

After detailed placement clk_eq has 2.72 ns, clk_blk 4.96 ns and hclk 1.85 ns
of setup slack. Hold with ideal clocks is 0.52 ns or more in every clock
group. Repair took 123 s (522 s in r02) and global placement about 2,000 s.
The floorplan check passes 11 of 11 items on the detailed placement.

3 Result
========

clk_smp is 0.111 ns short after detailed placement, inside the aim of about
5% of the period (-0.63 ns) for this stage, and every other clock meets
timing. The rest is left to timing repair after the clock tree, where the
clocks are propagated.

4 Not checked
=============

``signoff run --early`` on the detailed placement passed lock, constrained,
exceptions, sdc and placement (taps); excerpts are in runs/excerpts/.

No clock tree, so the skew, insertion and crossing figures, and hold with
real clocks, are not known. The "asynchronous" group's hold figure (-0.28
ns, reset removal with ideal clocks) was not examined.
