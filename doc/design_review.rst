============================
Stint-FDE design review
============================

1 Scope
=======

The plan of the block was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with a failing case. The fixes are part of
the specification, and the last column names the test or run that covers the
case.

2 Findings
==========

The findings of the first review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With E = 16 the slicer read symbols 199 and 207 of pass 1 in the same
       cycle as their inverse-frame writes (read-before-write lag 223 cycles,
       not 221), and some events fell on cycles without a clk_eq edge.
     - high
     - Every offset is a function of E and the transform depth, computed at
       elaboration and rounded to its clock's edge; the rotation is E.
     - RTL assertions on u_freq, u_time, u_chan and u_wgt; bit-exact
       comparison with the reference model at E = 8, 16 and 24.
   * - 2
     - One product lane for the tail terms gives a regeneration loop of about
       520 cycles against 288, and the block period is missed.
     - high
     - K = ceil(E(E+1)/46) lanes accumulate each tail decision as it arrives.
     - Schedule calculator figures, bench workload figure block_cycles.
   * - 3
     - After reset, block 0 subtracted a tail from unwritten decisions and the
       weighting read unwritten weights, so outputs depended on memory
       contents.
     - high
     - Valid flags for the taps, the weights and every decision region; no
       output for a block equalized without valid weights; block 3 is the
       first sent.
     - Bench reset runs; gate simulation from random and all-ones starts.
   * - 4
     - A toggle crossing to hclk lost an event or made a false one when one
       side alone was reset.
     - high
     - Four-phase snapshot and status handshakes that return to idle from a
       reset of either side.
     - Bench reset runs at minimum length in each phase of a transfer.
   * - 5
     - Separate insertion budgets for clk_smp and the divided clocks built
       0.6 to 0.8 ns of skew into the crossings.
     - high
     - One insertion budget for all three clocks, the gate delay matched on
       the free clk_smp branches.
     - Skew and insertion scripts and the crossing skew report (clock tree
       stage, not yet built).
   * - 6
     - The weights of block b+1 were still being written when its pass 1 read
       them, and the output tolerance to demapper stalls was overstated.
     - medium
     - A frame starts when its inputs are ready and its outputs released;
       the weight computer trails pass 2's reads and ends before the next
       pass 1 reads; the output holds the next pass 1 weighting until u_time
       is drained.
     - Bench runs with demapper stalls of 40, 300 and 1,000 cycles and with
       input gaps and bursts.
   * - 7
     - Pass 2 added the wrap without removing the previous block's tail.
     - medium
     - The accumulators hold minus the previous tail and take the tentative
       products on top.
     - Model comparison with echoes reaching the full span.
   * - 8
     - A modulation change between blocks made the next block read stored
       decisions under the new order.
     - medium
     - A configuration snapshot per block; each decision region records its
       modulation.
     - Bench modulation-change runs at a block boundary and in mid-block.
   * - 9
     - The clock trunk was drawn inside the macro row, where no repeater can
       stand, and a stock tree gave 4.4 to 5.6 ns of insertion.
     - medium
     - A hand-placed trunk along the south band with one crossing through the
       middle channel.
     - Insertion-delay script at the clock tree stage (not yet built).

3 Second review
===============

A second reading of the plan gave the cases below. Each was entered here in
the project's terms, with the check that shows it and its status.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - A block whose pass 1 starts off the clk_blk phase makes the wrap
       terms ready one clk_blk period later than pass 2 reads them.
     - high
     - Blocks start, and schedule counters resume after a hold, only in
       phase 0.
     - RTL assertions on the start phase and on the accumulators' completion
       at the pass 2 tail points; bench gap and burst runs.
   * - 11
     - Burst input after a long demapper hold overwrote the word samples that
       the estimator still needed.
     - high
     - Each ring slot is released in two parts, samples 0 to 223 after pass
       2's forward frame and the word after the estimator's reads.
     - Bench runs with full-demand input and demapper stalls.
   * - 12
     - The first block equalized with valid weights had a tail built from
       decisions of a block equalized with unwritten weights.
     - high
     - A decision region is valid only if its block was equalized with valid
       weights; the regenerator and the estimator both use that flag.
     - Bench reset runs; model comparison of the first blocks after reset.
   * - 13
     - A reset of one domain during an acknowledged snapshot could let the
       other side load configuration bits while they changed.
     - high
     - Handshake data comes from holding registers without reset, loaded only
       on a newly synchronized request.
     - Bench reset runs in each cycle of a transfer; unit test of the
       handshakes with each reset alone.

4 Clock plan revision
=====================

The first routed builds missed the insertion delay at ss by about 0.9 ns,
most of it in the trunk, and the clock plan was revised. A reading of the
revised plan against the requirements gave the cases below. Each was checked
against the ss, tt and ff Liberty views and the extracted wires of run r10.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The north half of the tree crossed the macro row through the channel
       nearest the middle, about 0.4 mm east of the centre, so the north
       taps lay 5.7 mm from the pin along the tree against 5.0 mm for the
       south ones (run r11, section 3), and balance pulled every branch up
       to the north ones.
     - high
     - Each band has a trunk that runs from the west column east beside
       the row to its band's middle, and since run r17 a root of its own
       beside the pin. No clock wire crosses the row.
     - Stage table of run r11 at ss on extracted wires; clock report of
       run r12, split into trunk and local parts.
   * - C2
     - Wider stage spacing alone cannot meet the trunk budget. A single
       clkinv_16 stage costs about 0.35 ns/mm at ss whatever its spacing,
       and a stage into a split 0.46 ns/mm (run r11, section 5).
     - high
     - Band stages of two clkinv_16 side by side, widened up to four where
       their output slew at ss passes 0.22 ns. Buffers at the root and the
       taps keep the loads of the pin and of a crowded tap's drivers low.
       The parallel drivers are listed in the sign-off configuration.
     - Trial trees on run r10's placement (run r11, section 7); sign-off
       structure and equiv on a trial tree; routed run r12 through timing,
       extraction, equivalence and LVS.
   * - C3
     - The local tree costs 1.3 to 1.6 ns at ss, not 1.2 ns. A gate into
       eight leaves took 0.7 ns.
     - medium
     - Local budget 1.5 ns, trunk 1.5 ns, balance spread 0.2 ns. Gates take
       at most 36 registers within 200 um.
     - Clock report of run r12 at ss, split into trunk and local parts.
   * - C4
     - A path between registers in different bands shares only the root, so
       the 5% early and late derates alone give about 0.3 ns of skew.
     - medium
     - Skew budgeted as 10% of the delay the two registers do not share plus
       0.15 ns of balance residue, about 0.45 ns, checked at ss, tt and ff.
     - Clock reports and crossing skew reports of runs r12 and r13 at all
       three corners and in both modes (r13, after the balance pass: skew
       0.300 ns at most at ss).
   * - C5
     - Delay cells that fill a gap at ss slow 2.6 to 3.0 times from ff to
       ss, against about 2.1 for the inverters they stand for, so their
       branches run early at ff, and balancing after routing came after hold
       repair.
     - medium
     - Branches are balanced with clkbuf_1 and clkbuf_2, inverter pairs that
       track the trunk, at the tree and again on extracted wires after
       routing. The hold passes at ff in both modes follow the balance pass.
     - Hold in both modes at ff and skew at ff of run r12, and of run r13,
       the first in which the balance pass on extracted wires and the hold
       passes after it ran (hold +0.002 ns, skew 0.135 ns at ff).

5 Clock plan revision 2
=======================

Release 1.1 missed the clk_smp insertion limit at ss after three trees built
as a balanced H per band, and the clock plan was revised for a spine per
band with the balance at the taps, and for insertion counted from the pin. A
reading of that revision against the requirements and the ss and ff Liberty
views gave cases C6 and C7 below, and C8 records the change of the insertion
reference.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C6
     - The revision balanced only clk_smp, clk_eq and clk_blk. In scan mode
       the hclk registers take clk_smp through the hclk mux (about 0.5 ns at
       ss) and their own tree (about 0.85 ns), about 1.35 ns against
       3.15 ns for every other register. Shift paths join the two groups
       (configuration registers into the snapshot registers, handshake flops
       into the synchronizers' first stages), and a scan flop's D input is
       held whatever scan_en is, so hold at ff would miss by 0.3 to 0.7 ns
       on several hundred paths.
     - high
     - The hclk mux takes clk_smp from a tap of its own on the root net of
       its band, padded like every other tap to the latest branch. The hclk
       registers are in the scan-mode balance and clock report. In
       functional mode hclk comes from its own pin.
     - Scan-mode clock reports of the trial trees at ss, tt and ff, with
       the hclk registers inside the spread (run r20). On extracted wires
       before the balance pass they were 0.19 ns early at ss, a skew of
       0.639 ns (run r22). After the balance pass, which delays the mux's
       test input, the scan-mode skew at ss is 0.330 ns, and scan-mode hold
       at ff passes in sign-off's slack check (run r23, release 1.2).
   * - C7
     - A budget of 3.15 ns counted the root, tap and local parts too low. At
       0.25 ns/mm the spine takes 1.35 ns, one clkbuf_16 root into 1.25 to
       1.5 mm of wire reaches 0.38 to 0.45 ns of slew, the far tap takes
       0.36 to 0.39 ns, three tap inputs and stubs add 0.049 pF a stage, and
       the local part was measured up to 1.26 ns. With the residue that
       gives 3.1 to 3.46 ns, and 3.56 ns with a polarity inverter at the far
       tap.
     - medium
     - Budget of 2.0 ns to the far tap with a root of two clkbuf_16 and the
       taps' load counted, 1.1 ns local with at most four leaves a gate,
       0.2 ns of spread, 3.3 ns in all. The stages are placed so that the
       farthest taps need no polarity inverter, and the spine runs on met3.
       A tap whose branch is over 3.40 ns on extracted wires loses padding
       before the balance (Stint-FDE specification, section 16.5).
     - Trial trees at the clock tree stage, trunk and local parts per tap
       (run r20); clock reports of the full run after detailed routing,
       3.473 ns at ss before the balance pass (run r22); 3.511
       ns at ss after it, 0.011 ns over the limit (run r23, release 1.2);
       3.537 ns at ss, 0.037 ns over, with a branch already at 3.538 ns
       before the balance (run r27, release 1.3); 3.460 ns at ss from the
       pin, within the limit, after the trim pass took a padding buffer
       out of tap north 3 ahead of the balance (run r28, release 1.4).
   * - C8
     - The clock report counted insertion from the clock's ideal source,
       through the driving cell that the constraints put on the port. That
       cell stands for the chip's clock driver, outside the block, and adds
       about 0.12 ns at ss to every register, so the report read more than
       the block's own insertion from the pin.
     - medium
     - The clock and crossing skew reports subtract the pin's own arrival
       at the same corner and derate. The driving cell's delay and the
       pin's load are given to integration as figures of their own.
     - Both reports on the routed build of release 1.1, before and after
       the change (run r19).
