# Stint-FDE

Stint-FDE is the unique-word single-carrier frequency-domain equalizer of a
fixed-wireless subscriber modem, for one polarization. It takes 256-symbol
blocks at 10 MBd over AXI4-Stream, equalizes each block in two passes through
one 256-point transform engine with MMSE weights from a decision-directed
channel estimate, removes the interblock tail and restores the wrap with a
tail regenerator, and sends the noise-predictive slicer's soft output to the
demapper. It is hardened flat in sky130hd as one block, `stint_fde`, with
eight OpenRAM macros, an 80 MHz sample clock, on-block 40 MHz and 20 MHz
clocks and an asynchronous AHB-Lite clock.

![Routed block](runs/layout_routed.png)

The table gives the specification's targets against what has been measured.
Each figure names the run that gave it (records in runs/). SRAM timing and
power rest on the macros' typical-only views, so those figures are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,048 clk_smp per block | 2,048 | r31, bench workload run, `FIGURE block_cycles` |
| Regeneration loop | at most 288 clk_smp | 70 in all 113 blocks | r31, `make check-loop` |
| Bit-exact output against the model | all runs | every bench run on RTL, synthesized and final netlists | r31, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.1% and 98.2% | r31, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors 4, 102 and 110 shown unreachable under the schedule by SBY proofs (tests/formal); mutant 103, alive after the status change, caught by the registers test's reset sweeps | r31 (r21, r23) |
| Setup at ss_100C_1v60, routed | no negative slack | +0.098 ns, no endpoint missing | r31 |
| Hold, removal in every mode and corner | no negative slack | +0.034 ns worst (ff) | r31 |
| Insertion delay at ss, from the pin | 3.5 ns (clk_smp), 4.0 ns (divided) | clk_smp 3.268 ns, clk_blk 3.275 ns, clk_eq 3.426 ns; 1.865 ns at tt, 1.220 ns at ff (release 1.4: 3.460 ns) | r31, clock reports (r28 for release 1.4) |
| Skew within a domain, across crossings | 0.6 ns | 0.462 ns in clk_eq and in scan mode at ss, 0.543 ns across (clk_smp to clk_eq); 0.234 ns within and 0.245 ns across at tt | r31, clock and crossing skew reports |
| Clock-pin slew at tt | 150 ps | no pin over (worst 113 ps) | r31, sign-off clocks check |
| Slew and load limits | none over | none over at any corner | r31 |
| Static IR drop | 3% per rail | 0.05% at 143.7 mW (estimate: SRAMs at 6 mW each) | r31 |
| Outline | 5:1 at 45% starting utilization | core 5,045.74 x 1,009.12 um, 5.000:1 (the floorplan check measures the core), 44.99%; die 5,065.98 x 1,030.88 um, 4.914:1 | r31, floorplan check |
| Signal layers | met1 to met4 | met1 to met4 | r31, floorplan check |
| Scan | eight chains, hclk alone | 6 x 1,501 and 1 x 1,498 flops and 195 hclk flops, shift simulated with no SRAM selected | r31 |
| Phase of clk_eq and clk_blk after reset | as specification 13.3 | as documented in 6 release cases on both netlists | r31, `make gate-phase` |
| Routing, DRC, LVS | clean | router: no marker; DRC clean (SRAMs as black boxes, density not checked); LVS clean | r31 |
| RTL against final netlist | equal | equal (10,233 of 10,793 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles) | r31 |
| Antennas | none | none | r31 |
| Cells | about 36,000 planned | 89,886 after the first flat synthesis (corrected, specification 15.3); 95,360 synthesized since release 1.3; cell area 932,823 um2 | r01, r31 |
| Symbol error rate, 16-QAM at 23 dB Es/N0 | none set | 2.7e-4, tap error -35.7 dB | `make performance` (model) |

The figures are those of run r31 (commit 05a2908), `make signoff` at the
Makefile's defaults in a clean clone with an empty build folder, whose
sign-off verdict is **SIGNOFF PASS**, unless a row names another run. Every
target of the specification is met.

## Required tools

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off: bench, coverage, mutants, timing, layout and decks |
| OpenROAD-flow-scripts in `$FLOW_HOME` | synthesis |
| OpenROAD, OpenSTA, Yosys with read_slang | the project's own stages from floorplan to GDS |
| KLayout | GDS and the layout picture |
| Verilator 5.046 (`/usr/local/bin`) | unit, span and top-level benches, regeneration loop check |
| Icarus Verilog 13 | four-state reset and scan-shift simulations of the netlists |
| Python 3 with NumPy and pytest | reference model, vector generator, scripts |
| sky130A with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT` | the kit |

## Test command

`bash .ci/run` installs the Debian packages it needs and runs `make ci` on
eight threads. It runs the vector, table and ROM checks against their
generators, the model's tests, the unit benches, the RTL at EXCESS_SPAN 8 and
24 against the model, each with noise prediction off on the committed span
sets and on (NP_COEF 0xfd06f428) on vectors that the span test writes from
the model, the schedule calculator, `signoff run --only
lock,design,bench`, `--only coverage` and `--only mutants`. Beside these, the
flow runs in a build of its own (build/ci/flow) through scan stitching, with
global placement not timing-driven, and the stitched database is legalized
without repair. `signoff run --early` and the floorplan and scan check then
judge that database. The stages stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
CI gives no slack figure, and each part leaves its log in build/ci/logs.

`make signoff` (hours, outside CI) builds the block from synthesis to GDS,
runs the whole `signoff` command and then the project's own checks:
insertion delay and skew for each mode and corner split into trunk and local
parts, the skew across every crossing of the three sample clocks, the
floorplan and scan targets on the final layout, the regeneration loop,
four-state reset and clock-phase simulations of the synthesized and final
netlists and a shift through every scan chain with no SRAM selected, once
as built and twice with the branch gates of the later or the earlier clocks
delayed by 10 and 20 ns, so that a chain that changes branch without its
lockup latch loses a shift. `make
handoff` writes the GDS, abstract LEF, netlist, Liberty for both modes and
SPEF at each corner, standalone SDC of both modes and the crossing skew
report, and reads every view back.

`tests/checks/bad_inputs.sh BUILD OUTPUT [HANDOFF]` (outside CI, since it
needs a routed build) plants 38 bad inputs and runs each own check on one
of them. Its runs are recorded in runs/checks_bad_inputs.rst, with the
checks that have no planted fault. The last, on a copy of run r23's build
and hand-off views, saw all 38 fail as expected (4,268 s at 4 threads). An
earlier run there (35 of 38 cases reported before it was stopped) missed the
slowed-tap plant of the clock and crossing skew reports, a clkbuf_1 that on
the spine raised skew at tt only to 0.596 ns; the plant is now a
clkdlybuf4s50_1.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-accurate reference model, vector generator, performance run |
| tests/ | vector sets (cases/), macro models, unit and span benches, SBY proofs of three mutants' unreachable states (formal/), the own checks on planted bad inputs (checks/) |
| constraints/ | one SDC per mode |
| flow/ | ORFS synthesis settings and the OpenROAD stages |
| scripts/ | generators, schedule calculator, floorplan check, clock and crossing reports, trunk stage table, pictures |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, design review |
| runs/ | runs table, run records, layout picture, the clock tree and the units over the outline (`make pictures`) |

## Status

The block is built and signed off at commit 05a2908 by run r31
(runs/r31_clean_checkout.rst): `make signoff` with the Makefile's defaults
(NUM_CORES 6, SIGNOFF_CORES 8, no SIGNOFF_FLAGS) in a clean clone with an empty build folder, with the own checks run beside the sign-off command.
Its verdict is **SIGNOFF PASS** (30 checks pass, with no pin over slew or load and no net over the antenna ratio at any corner), and the record check finds
its figures within 2% of runs/signoff.csv, which holds release 1.4's.
Setup at ss is met with 0.098 ns to spare and hold with 0.034 ns at ff.
Every own check passes, the clock reports included: clk_smp's insertion at
ss is 3.268 ns from the pin against 3.5 ns, and the widest skew
across a crossing is 0.543 ns at ss against 0.6 ns. No target of the
specification is missed, and no item is pending. The table's figures are
that run's unless a row names another. The routed picture is
run r31's (scripts/layout_picture.py on its final DEF).

Commit a664148, after run r31, changes the order of the ECO setup and
sizing passes' electrical step: it buffers the SRAM outputs over their load
before it sizes any other driver (Stint-FDE specification, section 16.5).
At 56d8b4a, a clean build whose extraction put an SRAM output over its load
stopped in the ECO setup pass with EST-0104 and made no netlist, GDS or
sign-off; on this machine the same stop was reproduced with one SRAM pin
planted, and with the change the pass repaired on (runs/r32_eco_order.rst).
No complete build of a664148 is recorded yet: run r32, a clean clone at the
Makefile's defaults, had reached the ECO setup pass when this was written,
so the status and figures above remain run r31's, of 05a2908.

Two changes since release 1.4 make a clean checkout build at make's
defaults. The global route stage runs repair_design and repair_timing
outside any incremental global route bracket and brackets only the
legalization after each; with the brackets, the stage stopped with
GRT-0229 on the machines where release 1.4's commit was built at 6 and at
14 threads, so commit 638c528 does not build past global route there. The
ECO passes time the nets that they change on placement estimates and the
rest on extracted wires, and open their incremental global route after the
repair (Stint-FDE specification, section 16.5); before that, each pass's
repair timed the nets it created with no wire, and on one clean checkout at
the defaults four sizing passes ended at -0.204 ns. In runs r30 and r31 the
setup pass went from -0.184 ns (r31; r30 -0.186 ns) to +0.098 ns (+0.083 ns)
once extracted, one sizing pass cleared the pins over slew, and the second,
third and fourth sizing passes and both hold passes found nothing to
repair. No ECO script or patch for a particular database exists: the nine
ECO passes are stages of the flow, and a pass that finds nothing leaves the
database as it is.

The flow trims the clock tree on extracted wires before it balances it: a
tap whose latest functional register is later than 3.40 ns at ss from the
pin loses padding buffers, fewest first and never its last, and a branch
still later loses the clock buffers ahead of its gate (specification,
section 16.5).

The RTL is frozen at commit 6c3dc4e, with two later changes that a run
report and a failing test called for (specification, section 1).

Closed at release 1.4: the specification, interface, review and integration
documents; the reference model and its vectors; the RTL at E = 8; the
testbench (bit-exact against the model, block period 2,048), coverage and
mutants above their bars; constraints of both modes; the flow from
synthesis through scan stitching, a spine per band with padded taps and
the tree, repair, routing, antenna repair in rounds with a connectivity
check after every incremental route, the clock trim and balance on
extracted wires, the ECO setup, sizing, hold and scan-hold passes, and GDS;
setup, hold and removal in both modes at every corner; slew, load and
antennas; insertion of all three clocks and skew within every domain and
across every crossing at every corner; clock-pin slew; the rtl comparison;
routing with no router marker; equivalence, structure, crossings, gate
simulation, power, IR drop, DRC and LVS passing in sign-off; the crossing
skew report; the phase of the divided clocks after reset; the scan shift
with every SRAM deselected; the hand-off views and their read-back; CI in
about 12 to 20 minutes (757 s locally on a clean clone of 638c528 with an empty HOME).

Known weaknesses, listed in runs/r31_clean_checkout.rst unless another
record is named:

- make's defaults do not give one layout. Runs r30 and r31, on one machine
  at 6 threads each, had the same databases up to detailed placement and
  differed from the clock tree stage's second trunk drive round on (global
  route at ss: -0.200 and -0.375 ns). The cause was not found. A run
  reproduces its own figures only as far as that stage does.
- A pass's own after figure, read in the pass's session after it routes
  and extracts, is not the figure that the next pass reads in a session of
  its own: in run r31 the setup pass reported +0.080 ns and the sizing pass
  after it read +0.098 ns. The flow acts only on each pass's before figure;
  the sign-off command extracts on its own.
- Placement estimates fall short of a long net's routed wire, so a pass can
  still lose setup once its routing is extracted; the sizing passes after
  the setup pass are there for that, and in runs r30 and r31 three of them
  found nothing to do.
- In run r31 the balance pass left one functional branch later than its
  3.40 ns limit on its own figure (u_gate_eq south 2 at 3.506 ns in the
  pass's session); the clock report of the final layout puts clk_eq's
  latest register at 3.426 ns from the pin, under the 4.0 ns limit of the
  divided clocks.
- The ECO electrical step's SRAM output buffer has run on this block only
  with a planted pin (runs/r32_eco_order.rst, section 4); no placement
  built here had an SRAM output over its load after routing.
- A tap with one padding buffer whose late branches have no clock buffer
  ahead of their gates cannot be trimmed (runs/r28_release.rst).
- The clock tree stage pads the taps on the spine's straight-wire figures
  and leaves the branches over its own 3.20 ns limit as they are; only the
  trim pass after routing takes padding out (runs/r28_release.rst).
- The global route stage sets the congestion of its repairs' incremental
  routes with grt::set_congestion_iterations and grt::set_allow_congestion,
  which `global_route` itself calls but which are not documented commands.

r31 ran beside another flow run and the sign-off command ran at 8
jobs beside it; the stages took about 4 h 0 min from the empty build
folder to the GDS, and the sign-off command 55 minutes. make
handoff and tests/checks/bad_inputs.sh were not run on this layout; the
last runs of each are those of release 1.4 (run r28) and run r23.

**Release 1.4** is commit 638c528, built, signed off and handed off by run
r28 at 14 threads (runs/r28_release.rst); its figures are those of
runs/signoff.csv. Releases 1.3 (commit a3f7666, run r27), 1.2 (825f325, run
r23), 1.1 (c705e21, run r18) and 1.0 (64d3238, run r15) have the same
global route brackets as release 1.4 and were not built again here; each
run record gives what that release measured, and release 1.0 was SIGNOFF
OPEN (runs/r15_release.rst).
