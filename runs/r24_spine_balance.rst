=========================================================
Run r24: the spine of run r22 through the clock balance
=========================================================

1 Run
=====

Run r24 carries run r22's build (commit 1a41302, whose flow equals that of
main at commit 825f325; the commits between them change documents and
records only) on from its detailed routing with ``make signoff NUM_CORES=4
SIGNOFF_CORES=4`` in the same clone, beside the release run r23 at 8
threads. Make started at the antenna stage, since every earlier stage's
stamp was unchanged. The run was stopped by hand in the ECO setup pass's
second try, after about 4.6 hours, to leave the machine to run r23, which
had by then reached the clock balance itself. The antenna stage and the
clock balance before it ran at 4 threads here and at 8 in run r22's
earlier stages, so these databases are not those of a one-command run.

=================  =========  ==================================================
Stage              Time, s    End
=================  =========  ==================================================
antenna            4,031      third try; the first two stopped with DRT-1231
                              (a pin without an access point) on
                              u_estimator.taps_q[827]/RESET_B and
                              u_transform.u_output_tracker.out_index[6]/RESET_B,
                              and the stage recipe listed each net and started
                              again
clock balance      7,409      done
ECO setup          -          stopped by hand in its second try (the first
                              stopped with DRT-1231 on
                              u_estimator.taps_q[901]/RESET_B)
=================  =========  ==================================================

2 Antenna rounds
================

The flow's report of the antenna stage reads::

   round    nets  diodes   decap rerouted opened  markers
   0          41      60     333      441      0        0
   1           3       8      30       63      0        0

   0 nets over the ratio after 2 rounds

3 Clock balance on extracted wires
==================================

Before the pass the slowest functional branch (the macro branch of tap
north 3) read 3.708 ns at ss through the driving cell of the constraints
(about 3.50 ns from the pin), and the branch means spread from 3.125 to
3.708 ns. The pass put 383 clock buffers ahead of the early branches, the
hclk mux's test input among them, and routed 4,193 nets again. Its report
gives the widest deficit of a branch against the slowest functional branch
as -0.583 ns before and -0.265 ns after the pass.

The balanced database was extracted at ss (by the ECO setup pass's own
extraction), tt and ff (flow/extract.tcl, run by hand) and read by
scripts/clock_report.tcl in both modes. These are the figures after the
clock balance and before the ECO setup, resize, hold and scan-hold passes,
whose effect on the clock figures was not measured on this build.

======  ======  =================  ==========  ==================
Mode    Corner  Latest register,   Worst skew  Own check
                ns from the pin    ns
======  ======  =================  ==========  ==================
func    ss      3.501 (clk_smp)    0.276       fail, clk_smp
                3.507 (clk_blk)                3.501 over 3.5 ns
func    tt      1.972              0.217       pass
func    ff      1.314              0.165       pass
scan    ss      3.507              0.324       pass
scan    tt      1.972              0.236       pass
scan    ff      1.314              0.174       pass
======  ======  =================  ==========  ==================

At ss clk_eq reads 3.470 ns, hclk 1.447 ns, and the pin arrives 0.209 ns
after the ideal edge. The latest clk_smp register hangs off tap north 3,
whose trunk takes 2.254 to 2.357 ns and whose local tree 0.960 to 1.196
ns. In scan mode the hclk registers are now inside the balance: the
scan-mode skew at ss fell from 0.639 ns (run r22, before the pass) to
0.324 ns. The balance target is the slowest functional branch's mean, so
the registers of that branch spread around it and the latest clk_smp
register ends 0.001 ns over the limit: the pass brings every branch up to
the slowest one and cannot bring the slowest one down.

4 Not run or open
=================

- The ECO setup, resize, hold and scan-hold passes, the final stage, the
  sign-off command and the own checks did not run on this build; run r23
  takes the same flow through them from a clean clone.
- The tt and ff extractions and the clock reports of section 3 were run by
  hand on the balanced database, outside make.
- The crossing skew report was not run on this build.
