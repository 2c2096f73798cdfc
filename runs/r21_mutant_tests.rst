============================================
Run r21: tests for the four mutant survivors
============================================

1 Survivors
===========

The sign-off's mutant check on commit 2dcacb6 passes its bars and leaves the
four survivors of run r17 (section 8), whose lines are these:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 621 s
           note: survivor 4 (all): rtl/fde_weights.sv:100: u_weights.start_3 inverted as the condition of 'if (start_3) begin', in the logic of u_weights.noise_run
           note: survivor 100 (control): rtl/stint_fde.sv:549: '!ring_rd_en' stuck at 0, in the logic of ring_csb0
           note: survivor 102 (control): rtl/fde_sequencer.sv:530: bit 1 of 'weights_valid[next_slot] <= taps_recorded' stuck at 1 as the condition of 'weights_valid[next_slot] <= taps_recorded', in the logic of u_sequencer.weights_valid (Yosys's $bwmux, pin S, bit 1 of 2)
           note: survivor 110 (control): rtl/fde_estimator.sv:221: 'take || waiting || loading' stuck at 0, in the logic of u_estimator.busy

Mutant 100 changes only the selects of a macro. The three others change a
register in a state that the schedule never reaches. Mutant 100 got a bench
check, and the three others a directed case and a proof. The RTL is
unchanged.

2 Accesses per block
====================

Section 10.4 of the specification now gives the accesses of every SRAM port
in a block, taken from the frames and sweeps of the schedule. Mutant 100
selects port 0 of u_ring in every phase-3 cycle, which the table excludes.

The bench cannot reach the macro pins by name. The sign-off's design check
refuses a bench that names anything below dut or binds into the design
(item bench/inside), and the gate simulation flattens the netlist and
renames the instances (``\u_u_ring.u_macro``). The macro models in
tests/models are the one place that sees the pins in every run, since the
sign-off simulates each macro by its own model in the bench, the gate
simulation and the mutant runs. Each model therefore counts the accesses at
every rising edge of its port clocks into a package, and registers its
instance path there. The package stands in all three model files under one
include guard, and the models count through package functions, because
Icarus takes a package variable as an operand but not as a target. The
bench finds each instance by its name in the path and checks two things:

- in the main and workload runs, each block period from the output of block
  5 to that of block 8 holds exactly the accesses of one block, and each
  delay line one write and one read a clk_smp cycle;
- at the end of the main, workload, stalls, gaps, modchange and framing
  runs, once the block is quiet, the accesses equal those of the blocks that
  BLOCKS reports started, the estimations that ESTIMATES reports and the
  samples that the input kept.

The check needs the model change, and both land in one commit after
commit d1294ca. Both were first run on a copy of the repository with the
RTL and bench of commit d1294ca, the three models and the bench changed,
with the results in the table below. In the repository the unit benches,
the span runs at E = 8 and 24 and the regeneration loop check were then run
again with the changed models (section 6).

========================================  ===================================================
Run on the copy                           Result
========================================  ===================================================
bench, 12 runs on the RTL                 16 of 16 items pass, 80 s, 7.9 s of simulation;
                                          4 steady block periods in each of main and workload
mutants (2 threads)                       29 of 30 over all modules, 18 of 20 in control,
                                          844 s; mutant 100 caught by test=main
gate simulation, synthesized netlist      main, framing and resets seed 1 pass from seeds 1
                                          to 3 and from all ones (12 runs, 257 s)
span runs at E = 8 and E = 24             pass, with the totals of 8 blocks each
reset and phase simulations (Icarus),     pass
synthesized netlist
========================================  ===================================================

Mutant 100 fails the first steady block period of the main run:

.. code-block:: text

   main: FAIL block period from the output of block 5: u_ring port 0 reads 512, expected 32 (204656.2 ns, clk_smp cycle 16372)

3 Resets in a weight run
========================

Mutant 4 shows only if the noise figure changes while the weight computer
runs, and only a reset can change it then. Each resets run now ends with
both resets inside a weight run, after writes of MOD, NP_COEF and EST_MU in
the same run, and then checks the registers and a full block of output
after the restart. At the nominal input pace the weight computer of block b
reads u_chan from sample 171 of block b+1 and writes u_wgt from sample 175
of block b+1 to sample 49 of block b+2. The seed puts the resets at sample
180, 215, 250 or 285 from the start of block b+1. A run with the access
counts showed all four inside the u_wgt writes, which began at clk_smp
cycle 63,083 and were cut at 63,123, 63,412, 63,680 and 63,968. The four
runs pass at 0.8 to 1.3 s of CPU each, as before. They do not catch mutant
4, as section 4 explains.

Back-to-back blocks at the minimum gap and estimation starts at the earliest
cycle are the workload run's own state: its blocks start 2,048 clk_smp
apart and every estimation starts at offset 2,568 (specification, section
15.2).

4 Proofs
========

Mutants 4, 102 and 110 change a register that only matters in a state that
the schedule excludes. For each, an SBY harness in tests/formal drives the
unit's own RTL with the clocks and resets of the specification (section 13)
and with its inputs constrained by the schedule, and proves that the
mutated expression has the original's value wherever that value is used.
The mutant then goes through the same states as the design. The RTL's own
assertions are removed from each proof, since the harness drives more
inputs than the design does. Task unscheduled drops the schedule constraint
and must fail, and task reach shows that the constrained harness reaches
the state that the property is about. The harnesses and their results are
listed in the table below.

=======  ===============  =========================================  ===============  ================  ==========
Mutant   Harness          Schedule constraint                        prove            unscheduled       reach
=======  ===============  =========================================  ===============  ================  ==========
110      estimator_start  a start follows the done of the previous   PASS, abc pdr,   FAIL at step 25   step 17
                          start (specification, section 6.2)         344 s            (smtbmc z3)
4        weights_noise    no noise load between a weight computer    PASS, abc pdr,   FAIL at step 41   step 41
                          start and its last u_wgt write, one        13 s             (smtbmc z3)
                          start a block (sections 6.3 and 9.1)
102      sequencer_flags  the taps become valid between the first    PASS, smtbmc z3  FAIL at frame     step 7
                          estimation start and the next channel      k-induction,     8199 (abc pdr,
                          frame's feed strobe (sections 6.2, 6.3)    depth 8, 1 s     457 s)
=======  ===============  =========================================  ===============  ================  ==========

The properties are these:

- estimator_start: whenever start_seen is high, busy is low. busy then has
  the same value with or without the take, waiting and loading terms, so
  take, the only reader of busy inside the unit, is unchanged. busy itself
  goes only to the sequencer's assertions, which synthesis drops.
- weights_noise: whenever valid_2 marks a bin in power_2, noise_run equals a
  copy of it that loads noise_hold at every clk_blk edge but the start edge.
  Only bins marked valid_2 reach the u_wgt writes.
- sequencer_flags: at every start into slot 0, weights_valid[1] equals
  taps_recorded, so writing it again leaves it as it was. Twenty invariants
  of the counters and flags beside it make the property inductive: each
  counter keeps its phase, the older block runs at least 2,047 cycles
  ahead, and the first estimation starts at count 520 of block 1, long
  before block 2.

The sequencer's window ends at the channel frame's feed strobe, FEED_DEPTH
cycles before its first point, because the estimation margin of the
schedule is counted to that strobe. Its unscheduled task lets the taps
become valid at any time, and abc finds the property broken in frame
8199, about 4,100 clk_smp cycles in, where block 2 can start at the
earliest: taps that become valid between the noise loads of blocks 0 and 1
make that start differ. Letting them become valid at any time
after the first window, instead, leaves the induction step failing on the
invariant noise_ahead. The clock generator of each harness steps at every
solver step (``formalff -clk2ff`` on that one register), so that induction
sees every clk_smp edge. The proofs run from tests/formal with
``sby -f NAME.sby TASK``, outside CI.

5 Mutant check and bench
========================

The sign-off's check and the bench were run on commit d1294ca, each into a
build folder of its own:

.. code-block:: text

   signoff run signoff/stint_fde.toml --only mutants -j 3
   signoff run signoff/stint_fde.toml --only lock,design,bench -j 3

They give these lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 644 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 68 s

The figures before and after are listed in the table below. The copy is
that of section 2.

==============================  ==============  ==============  ==================
Figure                          2dcacb6         d1294ca         copy with counts
==============================  ==============  ==============  ==================
Caught, all modules             29 of 30        29 of 30        29 of 30
Caught, control logic           17 of 20        17 of 20        18 of 20
Survivors                       4, 100, 102,    4, 100, 102,    4, 102, 110
                                110             110
Mutant check time               621 s           644 s           844 s (2 threads)
Bench simulation, 12 runs       8.3 s           8.6 s           7.9 s
==============================  ==============  ==============  ==================

6 Not run or open
=================

- With the changed models in the repository, the mutant check of a local
  CI run (``.ci/run`` on a clean clone of commit 1a41302, empty HOME) passed
  in 608 s with survivors 4, 102 and 110 only, and its bench and coverage
  passed.
- With the changed models in the repository, ``make unit-test`` passed
  (280 s), ``make span-test`` passed (719 s) and ``make check-loop`` passed
  (364 s, 113 blocks, longest regeneration loop 70 clk_smp cycles).
- The final netlist was not simulated with the access check, because no
  routed build of the current flow was at hand; the synthesized netlist
  was, for three of the twelve runs. The scan shift simulation was not run
  with the changed models.
- Mutants 4, 102 and 110 stay survivors in the sign-off's count. The proofs
  hold only under the constraints of section 4, which stand for the
  schedule and are not proved here, and the sequencer proof takes the
  counts of E = 8.
- The counterexample of sequencer_flags' unscheduled task is abc's own
  line (output asserted in frame 8199); its replay on z3 into a trace had
  not ended after 30 minutes, so the trace was not read.
