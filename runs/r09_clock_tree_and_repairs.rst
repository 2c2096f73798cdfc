==============================================
Run r09: new clock tree and upstream repairs
==============================================

1 Runs
======

Run r09 was built with ``make gds NUM_CORES=8`` in a working checkout, from
synthesis (commit 0c88604) through the stages of commits 73b6590 to f9fa002,
each stage run from the committed scripts. ``signoff run
signoff/stint_fde.toml -j 8`` was run on the result, and the project's own
checks were run directly on its final database and netlists (check_floorplan,
run_reset on both netlists, run_scan on the final netlist, clock_report with
the hand-off SPEF of each corner).

Changes against run r08:

- Synthesis maps register arrays to flops word by word (flow/synth_names.tcl),
  so the flops keep the RTL element names (u_estimator.samples[4][4]).
- The stitch stage buffers every scan input. The clock repair stage lifts the
  case analysis on test_mode and scan_en around repair_design. A new stage,
  scan_hold, repairs hold and removal in scan mode at ff.
- The clock tree: a driver of its own for each branch at every trunk split,
  SRAM clock pins on gates of their own, register groups of at most 60 halved
  by location, one level of clkbuf_16 leaves of at most 20 flops under each
  gate in place of the tree builder, extra tap drivers where a tap serves more
  than 12 gates, and a balance target set by the functional branches only.
- Antenna repair at global route: 8 rounds at a 50% margin (5 at 30%).

The clock tree variants were judged on run r08's placement with placement
estimates at ss before this run (build folders ct_*). The deepest branch set
the balance target in every variant, and the figures below are the worst
insertion of clk_blk on those estimates:

==========================================================  ============
Variant                                                     Insertion ns
==========================================================  ============
run r08 tree (groups of 300, tree builder below gates)      5.45
split drivers, SRAM gates                                   4.82
as above, groups of 60                                      4.64
as above, leaf buffers, groups sliced along the strip       4.53
as above, groups halved by location                         4.57
as above, extra tap drivers, hclk branch out of the target  4.26
==========================================================  ============

Detailed routing took 1,968 s and converged with no marker:

.. code-block:: text

   Number of violations = 55284, 26874, 24826, 3749, 471, 96, 78, 78, 0

2 Sign-off command
==================

Passed: lock, design, size, bench, structure, crossings, grid, coverage,
parasitics, corners, placement, macros, exceptions, constrained, sdc, power
(134.3 mW), routing, gatesim, equiv, ir (0.05%), mutants, lvs and drc (2,682 s,
SRAMs as black boxes, density not checked). The rtl check now passes its
comparison; it failed only because the pending row stint_fde:rtl no longer
matched a failure. The record check failed because hold moved from the
recorded -0.858 ns to +0.051 ns. Open:

.. code-block:: text

   OPEN  antenna     49 nets break an antenna rule: _003364_ on met3 ... (ratio 543.95, at most 400.00)
   OPEN  electrical  slew/func/ss_100C_1v60: 2147 pins over; worst place33544/A 2.438 ns (at most 0.75)
                     capacitance/func/ss_100C_1v60: 17 pins over; worst place33545/X 488.9 fF (at most 353.4)
                     capacitance/func/tt_025C_1v80: 3 pins over; worst u_chan.u_macro/dout1[0] 61.43 fF (at most 27.56)
   OPEN  slack       setup/func/ss_100C_1v60: -0.52101 ns, u_estimator.rotation[0]/Q to
                     u_sequencer.u_feeder.tap_sample[4]/D; 41 of 22587 endpoints miss
   OPEN  clocks      slew/func/tt_025C_1v80: 171.91 ps (at most 150); 34 of 10675 pins over

The slew and capacitance misses and the setup miss come from nets that grew
at routing: global route read -1.46 ns and the placement estimates no slew
miss. The clock-pin slew misses are on leaf buffers whose 20 flops spread
over up to 520 um (width and height together), since the leaves were halved
by count only.

3 Own checks
============

check_floorplan passed all 12 items, the reset simulation passed on both
netlists, and every chain shifted its own length in the final netlist (528
SRAM model messages during the shift, from the SRAMs being selected while
shifting). The clock reports on extracted wires:

=========  ==========  ==========  ==========  ==============================
Corner     clk_smp ns  clk_blk ns  clk_eq ns   Worst skew ns (domain, scan)
=========  ==========  ==========  ==========  ==============================
ss         4.407       4.479       4.051       0.699 (clk_blk), 0.710 (scan)
tt         2.522       2.559       2.293       0.426
ff         1.704       1.734       1.562       0.286
=========  ==========  ==========  ==========  ==============================

Against run r08 the slow-corner insertion fell by 0.9 ns (5.315 to 4.407 for
clk_smp) and passes at tt and ff, but it still misses 3.5 and 4.0 ns at ss,
and the skew on extracted wires is twice that of the estimates (0.70 against
0.33 ns). The branches balanced with delay cells came out 0.11 to 0.22 ns
earlier after extraction than estimated (13 branches compared).

4 ECO
=====

The ECO passes (flow/eco.tcl) were tried on this run's routed database.
With the database extracted in the same session, the detailed router stopped
in its first iteration on 115 nets with DRT-1010 (non-orthogonal wire). The
same router on the unextracted database, with and without an incremental
global route, ran clean; with extraction first it stopped the same way. The
extraction therefore runs in a session of its own (flow/extract.tcl).

5 Next
======

Run r10 limits the span of clock clusters (120 um for a leaf, 300 um for a
gate group) and repairs slew, capacitance and setup on the global routes
with incremental rerouting.
