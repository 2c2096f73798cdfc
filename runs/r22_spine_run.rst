===================================
Run r22: full run of the spine tree
===================================

1 Run
=====

Run r22 takes the spine of run r20 through the flow in a clone of main,
``make signoff NUM_CORES=8 SIGNOFF_CORES=8``, starting from run r19's
detailed placement (the databases up to detail_place.odb and their content
stamps were copied into the clone, so make started at the clock tree
stage). Each time the run stopped, the flow was fixed, committed and pulled
into the clone, and make restarted from the first stage whose inputs had
changed. The attempts are listed in the table below.

=======  ========  ==============================================  ==========================================
Attempt  Commit    Change                                          End
=======  ========  ==============================================  ==========================================
1        384114d   trial 3 of run r20                              global route: GRT-0229 in the timing
                                                                   repair, after it had reached -0.850 ns
2        c009798   tree built on straight-trunk wire figures;      clock tree: padding overshot its target
                   trunk rule taken off for the timing repair      (3.120 to 3.274 ns), stopped by hand
3        ab23290   one pair a round against a fixed target         stopped by hand when two make processes
                                                                   were found in the clone
4        6a533c7   clkbuf_8 padding, target taken each round       clock tree: target chased from 3.112 to
                                                                   3.719 ns, stopped by hand
5        6c9d44f   fixed target, each tap's last buffer's delay    global route: GRT-0228 at the end of the
                   measured                                        timing repair (repair -1.369 ns at start)
6        b65a6a9   no trunk rule on the spine, minimum-width       global route: GRT-0116, congestion left
                   wire figures                                    by the incremental route after the timing
                                                                   repair (repair -0.191 ns, 18 endpoints)
7        1a41302   global route again whole after the repair       detailed routing done; stopped with the
                                                                   session in the antenna stage
=======  ========  ==============================================  ==========================================

The tool's lines of the stops were::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (236, 40) usage=65535 limit=2200
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (150, 35) usage=65534 limit=3000
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

After each global route stop, make went on to the own checks of make
signoff, which asked for the routed database and ran the stage a second
time, with the same end. Attempt 3 was stopped because make's process from
attempt 2 had gone on when only its shell was stopped.

2 Clock tree stage
==================

The clock tree stage of attempt 7 (the tree of commit b65a6a9, 302 s)
widened 14 stages in four rounds and padded the taps in five rounds (8, 6,
5, 3 and 1 clkbuf_8) against the latest branch before padding, 3.512 ns
with the pin's arrival in it, on the minimum-width met3 figures. The branch
buffers then brought every branch to 3.524 ns with 872 delay cells in six
rounds (widest deficit 1.000 ns before them), against 595 cells for run
r19's H tree. Every gate drives at most four leaves. The same database, read
on the flow's fitted estimates, is trial 5 of run r20 (3.471 ns and skew
0.29 to 0.41 ns at every corner and mode).

3 Global and detailed routing
=============================

Global routing took 1,496 s. The timing repair started at -1.361 ns with
374 failing endpoints (run r19's H tree: -1.354 ns, 370) and ended at
-0.191 ns with 18 (H tree: -0.340 ns, 17). After the full route that now
follows the repair and the antenna repair, the stage's report reads -0.564
ns of setup and +0.099 ns of hold at ss on global routes (run r19: -0.377
and +0.425 ns), with no overflow on any layer. The worst endpoint is
u_sequencer.u_feeder.tap_sample[21] (-0.56 ns), the next ones in the third
transform stage at -0.44 ns and above; the ECO setup pass on extracted
wires takes them up later in the chain.

Detailed routing took 3,911 s and ended with no violation, with the same
course as run r19's (44,550, 27,309 and 25,589 violations after the first
three iterations, against 47,683, 27,380 and 24,947).

The detailed-routed database was extracted at the three corners with
flow/extract.tcl and read by the clock reports, the crossing skew report at
ss and the stage table. This is before the antenna rounds, the clock
balance on extracted wires and the ECO passes, the same point as run r19's
figures of release 1.1's tree. The worst late insertion from the pin and
the worst skew are listed in the table below.

======  ======  =====================  ==========  ===============  ==========
Mode    Corner  Spine ins. ns          Spine skew  H tree ins. ns   H skew ns
                                       ns          (run r19)
======  ======  =====================  ==========  ===============  ==========
func    ss      3.473 (clk_smp)        0.449       3.636 (clk_blk)  0.493
func    tt      1.968 (clk_smp)        0.309       2.064            0.289
func    ff      1.309 (clk_smp)        0.220       1.385            0.194
scan    ss      3.473                  0.639       3.636            0.493
scan    tt      1.968                  0.415       2.064            0.289
scan    ff      1.309                  0.287       1.385            0.194
======  ======  =====================  ==========  ===============  ==========

At ss clk_blk reads 3.453 ns and clk_eq 3.341 ns, so clk_smp meets 3.5 ns
here by 0.027 ns. The pin arrives at 0.209 ns and carries 0.0474 pF of cell
inputs and 0.0120 pF of wire. The crossing skew at ss is 0.398 ns at most
(clk_blk to clk_smp). In scan mode at ss the skew of 0.639 ns is over the
limit: the hclk registers, which the tree builder balanced on estimates,
read 2.834 ns at their earliest against 3.019 ns for the earliest tapped
register. The clock balance pass on extracted wires, which the session's
end stopped before it ran, delays the hclk mux's test input like every
other early branch.

The taps' outputs arrive at 1.89 to 2.63 ns from the pin (H tree 2.18 to
2.63 ns), the far ones padded, and the local parts take 0.62 to 1.48 ns (0.75 to 1.10 ns). Along the north
spine the root takes 0.388 ns and its wire 0.075 ns, each spine stage
0.226 to 0.247 ns in its cells and 0.08 to 0.12 ns in 0.9 to 1.4 mm of
routed wire (0.34 to 0.39 ns/mm over the 0.93 mm stages), and the last
stage's output reaches the far taps at 1.92 ns. Stage inputs still see
slews of 0.39 to 0.45 ns at the far ends of the minimum-width wire. The
latest register (tap north 4, 3.473 ns) takes 2.17 ns of trunk and 1.30 ns
of local tree, so the spine's gain in the trunk is partly spent in the
local parts, where the per-gate buffers make up the spread between the
gates of one tap (872 of them against 595 in the H tree).

4 Not run or open
=================

- The run was stopped by the end of the session in the antenna stage. The
  antenna rounds, the clock balance on extracted wires, the ECO setup,
  resize, hold and scan-hold passes, the final stage, the sign-off command
  and the own checks did not run, so setup, hold, slew, antennas, DRC and
  LVS of the spine are not known, and the scan-mode skew at ss (0.639 ns)
  still waits for the balance pass.
- The figures of section 3 come before that pass, which adds delay to
  early branches, so the final insertion can only be equal or later; with
  0.027 ns of margin at ss, the release run decides whether the limit is
  met.
- The run was not one make command from a clean clone: it started from run
  r19's detailed placement and went through seven attempts with commits
  between them (section 1).
- scripts/clock_stages.tcl counts the tap padding buffers as stages of no
  length, so its ns/mm figures for padded taps are meaningless; only the
  spine's own stages were read from it.
- Only the ss corner was walked stage by stage.
