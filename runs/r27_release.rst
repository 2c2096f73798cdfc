===========================================
Run r27: release 1.3
===========================================

1 Run
=====

Run r27 is release 1.3: ``make signoff`` of commit a3f7666 in a clean clone
that started with an empty build folder, with nothing else on the machine
for the flow's stages::

   git clone <main> stint_fde && cd stint_fde
   make signoff NUM_CORES=14 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record

The clone was taken at commit 0a51ebf, which holds the RTL change of the
first status transfer after a sample-side reset (section 2). While the flow
ran global placement and the later stages, the clone was fast-forwarded
with ``git pull --ff-only`` to commits 40b31a7, 7e1df69 and a3f7666, which
change the documents, the top-level testbench and the register block's unit
bench only. No flow stage reads those files (flow/flow.mk names none of
them), and the sign-off command and the own checks ran on a3f7666. No file
of the clone was changed by hand, and the folder beside the clone held a
copy of the locked limits, so the lock check ran.

The flow is main's since release 1.2: both clock balances aim the latest
register of each branch and are held to 3.20 ns from the pin on the clock
tree stage's fitted estimates and to 3.40 ns on extracted wires, the ECO
setup and resize passes repair to 10 ps, and every incremental route first
routes whole the nets whose square wire end lies on a router worker's edge
inside a pin of their own net (run r25).

From the clone to the GDS took 3 h 44 min (13,465 s) at 14 threads. Once
the sign-off command had started, ``make -k signoff-checks handoff
NUM_CORES=4`` ran beside it in the same clone, so that the own checks and
the hand-off views were ready sooner (1,850 s, exit status 2
from the clock report at ss, section 4). The sign-off command took 3,453 s
(09:10:51 to 10:08:24, DRC 3,450 s of it, running from its start), and the
own checks of ``make signoff`` itself then 1,916 s; the whole ``make
signoff`` took 17,515 s (4 h 52 min) and ended with status 2, from the
clock report at ss.

Stage times at 14 threads, in seconds, from each stage's log:

=========================  =========  =========================  =========
Stage                      Time       Stage                      Time
=========================  =========  =========================  =========
synthesis                  about 140  detailed routing           1,748
floorplan to scan          34         antenna                    1,341
global placement           2,082      clock balance              3,812
stitch, repair             228        ECO setup                  1,301
detailed placement         33         ECO resize                 1,309
clock tree, clock repair   324        ECO hold                   83
hold, scan hold            106        ECO scan hold              88
global routing             479        final                      79
=========================  =========  =========================  =========

No stage stopped on DRT-1231, against two restarts of the antenna stage in
release 1.2. Setup at ss read -0.266 ns at global route (release 1.2:
-0.564 ns). The clock balance put 366 clock buffers ahead of the early
branches (widest deficit -0.626 ns before, -0.283 ns after) and ran six
antenna rounds. The ECO setup pass started at -0.304 ns with 868 pins over
slew or load on extracted wires and ended at +0.030 ns with 129; the ECO
resize pass ended at +0.031 ns with none. The ECO hold and scan-hold passes
found +0.050 ns at ff and nothing to repair.

2 RTL change
============

Commit 0a51ebf measures the first status transfer after a sample-side reset
from zero (rtl/fde_registers.sv, status registers and events; interface
section 3). Before it, that transfer only loaded the reference, so a framing
discard or a sent block counted after the release and before that transfer
never set its IRQ_STATUS bit. The bench's registers test
(discard_after_sample_reset in tb/stint_fde_tb.sv) offers a stray sample
throughout rst_smp_n and from after edges 2, 3 and 4 of specification 13.3;
on the RTL before the change it failed with "IRQ_STATUS after a discard on
edge 2 after rst_smp_n: 0x020 reads 0x00000000, expected 0x00000002", and
on the changed RTL it passes. The register block's unit bench
(tests/unit/infra/registers_tb.sv) models the new rule and has a directed
case of counts that rise in the first cycle after the release; its six
seeded runs fail on the old RTL and pass on the new.

The status change left a new mutant alive: mutant 103, which takes
status_hold_first on every clk_smp edge (so that a transfer captured before
rst_smp_n and loaded under it is measured from zero). It survived the
mutant check on 0a51ebf, and the registers test gained two sweeps in commit
7e1df69: rst_smp_n alone at 48 delays with FRAMING settled above zero, and
a settled FRAMING before each cut-transfer attempt. A bench built with the
mutant by hand failed the first sweep (IRQ_STATUS 0x2 after rst_smp_n 6.6
ns in), and the mutant check on 7e1df69 and in this run caught it.

3 Sign-off
==========

The sign-off command printed (notes left out; the whole output with its
notes is runs/excerpts/r27_signoff.txt)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  antenna      1 of 1 items passed, 210 s
   PASS  crossings    7 of 7 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 390 s
   PASS  grid         7 of 7 items passed, 390 s
   PASS  electrical   19 of 19 items passed, 394 s
   PASS  slack        48 of 48 items passed, 401 s
   PASS  corners      12 of 12 items passed, 460 s
   PASS  placement    4 of 4 items passed, 575 s
   PASS  exceptions   3 of 3 items passed, 580 s
   PASS  constrained  19 of 19 items passed, 580 s
   PASS  clocks       19 of 19 items passed, 580 s
   PASS  sdc          21 of 21 items passed, 581 s
   PASS  macros       15 of 15 items passed, 703 s
   PASS  gatesim      24 of 24 items passed, 703 s
   PASS  routing      6 of 6 items passed, 764 s
   PASS  equiv        6 of 6 items passed, 818 s
   PASS  power        4 of 4 items passed, 842 s
   PASS  ir           2 of 2 items passed, 944 s
   PASS  rtl          7 of 7 items passed, 1116 s
   PASS  lvs          12 of 12 items passed, 1607 s
   PASS  drc          3 of 3 items passed, 3450 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stint_fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS: 29 checks pass, with no pin over slew or load
and no net over the antenna ratio at any corner, DRC with no marker (236
rules; the SRAMs as black boxes, density not checked), LVS clean and no
router marker. The record check wrote the 16 figures to runs/signoff.csv.
Setup at ss is met with 0.031 ns to spare (setup_slack_ns 0.030603, on
u_sequencer.u_feeder.tap_value[21]), hold by 0.050 ns. The mutant check
caught 29 of 30 and 18 of 20 in control logic, with survivors 4, 102 and
110, as in run r23. Coverage is 99.08% of lines and 98.18% of branches.
Static IR drop is 0.045% on VDD and 0.052% on VSS at 143.4 mW (estimates:
the SRAMs have typical views only). The worst clock-pin slew at tt is 111
ps. The synthesized netlist counts 95,360 cells (release 1.2: 95,166), and
cell area is 930,540 um2. The rtl comparison rests on random cycles for 562
of 32,785 compare points.

4 Own checks
============

The own checks ran beside the sign-off command (section 1) at NUM_CORES=4.

==================================  ==================================================
Check                               Result
==================================  ==================================================
clock reports, six                  fail at ss in functional mode (clk_smp
                                    insertion 3.537 ns), pass in scan mode at ss and
                                    in both modes at tt and ff
crossing skew report                pass, worst 0.319 ns at ss (clk_eq to clk_blk)
floorplan and scan check            12 of 12 pass, starting utilization 44.99%
regeneration loop                   pass, 70 clk_smp cycles in 113 blocks
reset simulation                    pass on the synthesized and final netlists
clock phase simulation              pass in 6 cases on both netlists
scan shift                          pass, 8 chains, 10,699 flops, in three shifts
                                    with and without late branch gates, no SRAM
                                    selected
==================================  ==================================================

The clock report at ss reads, in part::

   pin          late_ns  early_ns   pins_pF   wire_pF
   clk_smp        0.209     0.187    0.0474    0.0118

   clock        flops early_min  late_max      mean      skew ins_lim skew_lim
   clk_smp       5115     2.736     3.537     3.268     0.424     3.5    0.60
   clk_blk       4233     2.748     3.489     3.285     0.359     4.0    0.60
   clk_eq        1159     2.747     3.477     3.266     0.362     4.0    0.60
   hclk           197     1.273     1.450     1.433     0.040       -    0.60

   clock       tapped trunk_min trunk_max local_min local_max late:trunk late:local
   clk_smp       5115     2.022     2.646     0.595     1.222     2.640     0.896

   FAIL
     clk_smp insertion 3.537 ns over 3.5 ns

The latest clk_smp register hangs off tap north 3 (trunk 2.640 ns, local
tree 0.896 ns). The clock balance's own report lists the slowest branch
before the balance as clock_free_north_3_28 at 3.538 ns from the pin on
extracted wires, above the balance's 3.40 ns limit. The balance can only
add delay, so it left that branch as it was; the next branches read 3.491
ns (clock_free_north_3_2 and u_gate_blk north 1 gate 29). The clock tree
stage, which pads and balances on placement estimates, had held its balance
to 3.20 ns from the pin. How far its estimate of that branch lay from the
extracted figure was not read. Against release 1.2 the
trunk to the latest taps is longer (trunk_max 2.646 against 2.405 ns) and
the local part shorter (local_max 1.222 against 1.540 ns). The RTL change
gave a new synthesis and so a new placement and tree; which of the two
changes of the tree came from the placement was not looked into.

At tt the latest register sees 1.985 ns and at ff 1.308 ns. The worst skew
in a domain is 0.424 ns (clk_smp and scan mode, ss), against 0.330 ns in
release 1.2; the skew limit is 0.6 ns. The excerpts are
runs/excerpts/r27_clock_*.rpt and runs/excerpts/r27_crossing_skew.rpt.

5 Hand-off
==========

``make handoff`` ran beside the sign-off command as part of the same make
(section 1) at 4 threads, and its read-back passed
(runs/excerpts/r27_handoff.rpt): 180 abstract signal pins for the
netlist's 180 ports, an antenna area on each of the 171 connected pins, a
label on each of the 182 pin shapes in the GDS, and in OpenSTA setup +0.031
ns at ss and hold +0.050 ns at ff in functional mode. The fast views' delays
are 0.32 to 0.38 times the slow ones, with 158 arcs in functional and 162 in
scan mode; each view was written in a session with one corner loaded.

6 Release 1.3
=============

Release 1.3 is commit a3f7666, tagged release-1.3. Its verdict is SIGNOFF
PASS. Every own check passes except the clock report at ss, which fails on
clk_smp's insertion delay, 3.537 ns from the pin against 3.5 ns: the one
target of the specification that stays missed, which signoff/pending
lists. The README table and status, the integration notes' clock and
crossing figures, runs/signoff.csv, the runs table, the excerpts r27_*, the
routed picture (runs/layout_routed.png, drawn from this run's final DEF with
scripts/layout_picture.py) and the clock tree and units pictures (make
pictures on this run's clock tree stage) are brought to this run.

7 Not run or open
=================

- clk_smp's insertion delay at ss is 3.537 ns from the pin, 0.037 ns over
  its limit and 0.026 ns later than release 1.2 (section 4).
- The figures of the fifth attempt at clk_smp's insertion (run r25, 3.414
  ns at the balance on release 1.2's placement) did not carry over to this
  placement.
- The planted bad inputs (tests/checks/bad_inputs.sh) were not run again on
  this build.
- The rtl comparison is not a proof for 562 compare points, and DRC did not
  check density or the SRAMs' insides, as the sign-off's notes state.
