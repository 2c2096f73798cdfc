=========================
Run r04: mutants
=========================

1 Runs
======

``signoff run signoff/stint_fde.toml --only mutants`` on the bench of commit
81b405e passed its bars (26 of 30 over all modules, 14 of 20 in control) but
left eight survivors. The bench was then extended and the run repeated on
the RTL of the engine-depth change; it passed again.

2 Survivors and answers
=======================

The survivors and what answered them are listed in the table below.

====  =====================================================  ===================================================
No.   Mutant                                                  Answer
====  =====================================================  ===================================================
27    clk_smp input of the hclk test mux stuck at 1           caught: the registers run now reads and writes
                                                              AHB-Lite in test mode on clk_smp
102   status_hold_first loaded every cycle                    caught: a status transfer cut by rst_smp_n at 64
                                                              offsets, FRAMING and its interrupt bit checked
108   pass 1 weighting hold point skipped                     caught: a 1,600-cycle demapper hold early in a
                                                              block in the stalls run
4     weight computer's noise reload inverted                 survives: the noise figure only changes at a
                                                              channel frame, at least 143 cycles after the last
                                                              weight run ends, so the value used never differs
11    first stage of the snapshot request synchronizer not    survives: it answers a request cut by hresetn one
      reset                                                   hclk cycle sooner; whether a block waiting through
                                                              hresetn takes the values at its release or after
                                                              the first write is not settled in the
                                                              specification, so no test checks it yet
100   u_ring port 0 read in every phase-3 cycle               survives: phase 3 never writes, and the estimator
                                                              only takes data after its own reads
101   weights-valid bit of slot 1 loaded at every start       survives: the taps flag rises once after reset, so
                                                              the extra loads write the value already held
109   estimator busy flag loses three terms                   survives: starts are at least 2,048 cycles apart
                                                              against an estimation of at most about 1,650, so
                                                              only the RTL's own assertions see it
====  =====================================================  ===================================================

3 Figures
=========

The final run caught 28 of 30 mutants over all modules (93%) and 17 of 20 in
control logic (85%). The 12 bench runs take about 4.2 s of CPU.

4 Not checked
=============

Survivor 11 waits for the specification to settle the configuration that a
block takes after hresetn; the four others rest on the reasoning above, not
on a proof.
