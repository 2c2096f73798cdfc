==============================================
Run r10: repair on global routes and ECO passes
==============================================

1 Runs
======

Run r10 continued the database of run r09 from its detailed placement, with
``make gds NUM_CORES=8`` at commit e1c9654: clock tree, clock repair, hold
repair in both modes, global routing with repair on the global routes,
detailed routing, antenna report and final stage. The ECO passes (commits
08af452 to c58925c) were then run on the routed database in the chain.
``signoff run signoff/stint_fde.toml -j 12 --record`` was run on the final
stage that reads the antenna stage (section 4 gives the reason), then ``make
-k signoff-checks``, and the reset and scan simulations by their make
targets.

Changes against run r09:

- Clock clusters are halved until they hold at most 20 flops and span at
  most 120 um (width and height together) for a leaf, and 60 flops and 300 um
  for a gate group. The tree has 936 leaves (732 in run r09).
- Global routing repairs slew, capacitance and setup on the global-route
  wires, and routes the changed nets again incrementally.

Stage times: clock tree 81 s, clock repair 67 s, hold repair 42 s, scan hold
38 s, global routing 358 s, detailed routing 2,612 s, antenna 61 s, final
72 s. Global routing read -0.389 ns of setup at ss after its repair (-1.461 ns
in run r09). Detailed routing converged with no marker:

.. code-block:: text

   Number of violations = 54335, 27113, 24737, 3853, 530, 158, 74, 73, 73, 4, 0

2 Sign-off command
==================

The verdict line reads FAIL: 25 checks pass, among them rtl, drc (3,028 s)
and lvs, and power reads 137.6 mW with 0.05% of static drop. The clocks check
failed only on its pending row from run r08, which no longer matched a miss
(no clock pin is over 150 ps at tt, worst 110.8 ps). The row was removed and
``--only clocks`` run again (section 5). The figures are recorded in
runs/signoff.csv, and the verdict is in runs/excerpts/r10_signoff.txt. Open,
each in signoff/pending:

.. code-block:: text

   OPEN  antenna     59 nets break an antenna rule: _006496_ on met3 at _092790_/A2 (ratio 474.44, at most 400.00), ...
   OPEN  electrical  slew/func/ss_100C_1v60: 935 pins over; worst ANTENNA_9091/DIODE 1.897 ns (at most 0.75)
                     capacitance/func/ss_100C_1v60: 3 pins over; worst u_ring.u_macro/dout0[1] 76.02 fF (at most 27.56)
   OPEN  slack       setup/func/ss_100C_1v60: -0.34353 ns, u_sequencer.u_feeder.estimator_tap_index[4]/Q to
                     u_sequencer.u_feeder.tap_sample[4]/D; 1 of 22609 endpoints miss, by 0.3435 ns in all

The one setup miss is a path of 10.6 ns of logic, with a nor2_1 driving
32 fF at a slew of 0.94 ns. Hold and removal pass in every mode and corner.

The figures against run r09:

========================================  ==========  ==========
Figure                                    r09         r10
========================================  ==========  ==========
setup at ss, worst (endpoints missing)    -0.521 (41) -0.344 (1)
slew misses at ss, pins                   2,147       935
capacitance misses at ss, pins            17          3
clock pins over 150 ps at tt              34          0
antenna nets                              49          59
clk_smp insertion at ss, ns               4.407       4.423
clk_blk skew at ss, ns                    0.699       0.642
========================================  ==========  ==========

3 Own checks
============

check_floorplan passed all 12 items, the regeneration loop took at most 70
clk_smp cycles in 101 blocks, and the reset and scan simulations are listed
in section 5. The clock reports on the hand-off SPEF (runs/excerpts/r10_*):

=========  ==========  ==========  ==========  ==============================
Corner     clk_smp ns  clk_blk ns  clk_eq ns   Worst skew ns (domain, scan)
=========  ==========  ==========  ==========  ==============================
ss         4.423       4.428       4.141       0.642 (clk_blk), 0.642 (scan)
tt         2.524       2.529       2.346       0.394
ff         1.716       1.723       1.599       0.274
=========  ==========  ==========  ==========  ==============================

The slow corner misses every insertion limit and the clk_blk skew limit, and
the skew across a crossing is at most 0.372 ns. The trunk alone takes 2.7 to
3.0 ns at ss to the taps over its 5 mm from the west pin through the middle
to the far ends, against the 1.5 to 1.8 ns that the plan budgeted.

4 ECO passes
============

The three ECO passes ran on the routed database at 8 threads. The setup pass
found the same worst slack as sign-off (-0.344 ns) and 938 slew and load
misses, repaired 98 cells, took out 2,141 decap cells around them, routed
1,061 nets again and converged with no marker in 864 s:

.. code-block:: text

   when     repair       slack_ns   electrical
   before   setup          -0.344          938
   after    setup          -0.272          339

The hold passes found nothing to repair (0.087 ns at ff in both modes). The
final stage on that database did not finish: after 15 minutes at one core it
was still in filler placement, every sampled stack in the database's name
lookup of new instances. The same filler placement on the unrepaired
database, with 2,141 decap cells removed in the same way, took 2 s, so the
cause lies in the repaired database and is not found. The final stage
therefore reads the antenna stage, and the ECO passes stand outside the
chain (``make eco``).

5 Simulations and reruns
========================

The reset simulation passed on the synthesized and final netlists (control
outputs known, divided clocks in the documented phase), and every scan chain
shifted its own length in the final netlist, with 528 SRAM model messages
during the shift because the SRAMs stay selected while shifting. With the
stale row removed, ``signoff run --only clocks`` passed 19 of 19 items (422 s).

The sign-off of the ECO passes' result was not run, since no final stage
could be built from it.
