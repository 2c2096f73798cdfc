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
| Throughput | 2,048 clk_smp per block | 2,048 | r18, bench workload run, `FIGURE block_cycles` |
| Regeneration loop | at most 288 clk_smp | 70 in all 101 blocks | r18, `make check-loop` |
| Bit-exact output against the model | all runs | every bench run on RTL, synthesized and final netlists | r18, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.1% and 98.2% | RTL freeze, sign-off coverage (passes in r18) |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 with the SRAM access counts; survivors 4, 102 and 110 shown unreachable under the schedule by SBY proofs (tests/formal) | r21 (r18: 29 of 30, 17 of 20) |
| Setup at ss_100C_1v60, routed | no negative slack | +0.065 ns, no endpoint missing | r18 |
| Hold, removal in every mode and corner | no negative slack | +0.048 ns worst (ff) | r18 |
| Insertion delay at ss, from the pin | 3.5 ns (clk_smp), 4.0 ns (divided) | 3.701 ns clk_smp (over), counted from the pin; 3.909 ns as release 1.1's report counted it, through the driving cell of the constraints (0.208 ns); clk_blk 3.863 ns and clk_eq 3.855 ns in that count. Main's spine: 3.511 ns clk_smp (over by 0.011 ns), clk_blk 3.498 ns, clk_eq 3.464 ns; 1.968 ns at tt, 1.310 ns at ff | r18, clock reports; r19 for the pin's arrival; r23 for main |
| Skew within a domain, across crossings | 0.6 ns | 0.334 ns in scan mode and 0.311 ns in clk_smp at ss, 0.264 ns across; 0.226 ns at tt | r18, clock and crossing skew reports |
| Clock-pin slew at tt | 150 ps | no pin over (worst 103 ps) | r18 |
| Slew and load limits | none over | none over at any corner | r18 |
| Static IR drop | 3% per rail | 0.05% at 146.0 mW (estimate: SRAMs at 6 mW each) | r18 |
| Outline | 5:1 at 45% starting utilization | die 5,065.98 x 1,030.88 um, 5.000:1, 44.94% | r18, floorplan check |
| Signal layers | met1 to met4 | met1 to met4 | r18, floorplan check |
| Scan | eight chains, hclk alone | 6 x 1,501 and 1 x 1,498 flops and 195 hclk flops, shift simulated with no SRAM selected | r18 |
| Phase of clk_eq and clk_blk after reset | as specification 13.3 | as documented in 6 release cases on both netlists | r18, `make gate-phase` |
| Routing, DRC, LVS | clean | router: no marker; DRC clean (SRAMs as black boxes, density not checked); LVS clean | r18 |
| RTL against final netlist | equal | equal (562 of 32,785 points on random cycles) | r18 |
| Antennas | none | none | r18 |
| Cells | about 36,000 planned | 89,886 after the first flat synthesis (corrected, specification 15.3); 95,166 synthesized in release 1.1 | r01, r18 |
| Symbol error rate, 16-QAM at 23 dB Es/N0 | none set | 2.7e-4, tap error -35.7 dB | `make performance` (model) |

The figures are those of run r18 (release 1.1, commit c705e21), one make
command from a clean clone, whose sign-off verdict is **SIGNOFF PASS**. One
target of the specification stays missed: clk_smp's insertion delay at ss,
which the project's own clock report checks (listed in signoff/pending).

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
of them. Its runs on run r17's build (30 cases) and on run r23's build
(35 of 38 cases reported before the run was stopped, 32 failed as expected) are recorded in runs/checks_bad_inputs.rst, with the checks
that have no planted fault. On run r23's spine the slowed-tap plant of the
clock and crossing skew reports no longer broke the skew limit (0.596 ns at
tt), so its two cases and the hand-off case built on its report were missed
there; the plant is now a stronger delay buffer, which fails both reports
when run alone.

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
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | runs table, run records, layout picture, the clock tree and the units over the outline (`make pictures`) |

## Status

**Release 1.1** is commit c705e21, built, signed off and handed off by run
r18: one `make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`
and one `make handoff` from a clean clone with an empty build folder
(runs/r18_release.rst). Its verdict is **SIGNOFF PASS**: 29 checks pass,
with no pin over slew or load and no net over the antenna ratio at any
corner. Every own check passes except the clock report at ss, which fails on
clk_smp's insertion delay, the one target of the specification that stays
missed (signoff/pending).

The RTL is frozen at commit 6c3dc4e, with one later change that the run r12
setup report called for (specification, section 1).

Closed at release 1.1: the specification, interface, review and integration
documents; the reference model and its vectors; the RTL at E = 8; the
testbench (bit-exact against the model, block period 2,048), coverage and
mutants above their bars; constraints of both modes; the flow from
synthesis through scan stitching, a clock root and trunk for each band and
the tree, repair, routing, antenna repair in rounds with a connectivity
check after every incremental route, clock balance on extracted wires, the
ECO setup, resize, hold and scan-hold passes, and GDS; setup, hold and
removal in both modes at every corner; slew, load and antennas; skew within
every domain and across every crossing at every corner; clk_blk and clk_eq
insertion; clock-pin slew; the rtl comparison; routing with no router
marker; equivalence, structure, crossings, gate simulation, power, IR drop,
DRC and LVS passing in sign-off; the crossing skew report; the phase of the
divided clocks after reset; the scan shift with every SRAM deselected; the
hand-off views and their read-back; CI in about 10 minutes at release 1.1
(1,187 s in a local run of commit 1a41302 beside a flow run, after the span
test gained its runs with noise prediction on).

Open at release 1.1 (run r18; the row of signoff/pending at commit c705e21,
with the insertion now counted from the pin):

| Miss | Figure at ss | Cause |
|---|---|---|
| Insertion delay, own clock report | clk_smp 3.701 ns from the pin (3.909 ns through the driving cell, as release 1.1 counted it) against 3.5; clk_blk and clk_eq meet 4.0; tt and ff pass | the H trunk costs 0.46 ns/mm against 0.24 modelled, in the far-end load and slow edges of its split stages (run r19), after three trunk designs (runs r10, r12 and r17) |

Release 1.1 stays buildable from its commit: a clean clone checked out at
c705e21 rebuilds and signs it off with the commands above.

After release 1.1, main counts insertion from the block pin in the clock
and crossing skew reports (run r19), and its flow builds a fourth tree, a
spine per band with the balance at the taps (Stint-FDE specification,
section 16.3). On the same placement and estimates the spine read 3.224 to
3.471 ns at ss against 3.670 ns for release 1.1's H tree, with skew within
0.42 ns at every corner and mode (run r20). Its first full run (run r22)
reached detailed routing after fixes to the global route stage and the tap
padding. Run r23, one `make signoff NUM_CORES=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record` of commit 825f325 from a clean clone, took the
spine through every stage to the final database and GDS in 6 h 8 min.
After the clock balance on extracted wires it reads 3.511 ns for clk_smp at
ss from the pin (release 1.1: 3.701 ns), 0.011 ns over the limit, clk_blk
3.498 ns and clk_eq 3.464 ns, 1.968 ns at tt and 1.310 ns at ff, with skew
within 0.33 ns in every domain and mode and 0.21 ns across crossings
(runs/r23_release.rst). Its sign-off command passed 27 checks, slack,
electrical, antenna, LVS, equivalence, rtl and mutants among them, and was
still in DRC when the session's end stopped it, so the run has no verdict.
Main is therefore not signed off, and release 1.2 is not made: release 1.1
stays the signed-off release. The SRAM
models now count every port's accesses, which catches mutant 100, and SBY
proofs show mutants 4, 102 and 110 unreachable under the schedule (run
r21). The own checks have eight more planted bad inputs, each run alone
(runs/checks_bad_inputs.rst).

Release 1.0 (commit 64d3238, run r15) was SIGNOFF OPEN, with 332 pins over
slew, one SRAM output over its load and 9 nets over the antenna ratio, and
the insertion of all three clocks over its limit (runs/r15_release.rst).
Release 1.1 gives each band a clock root of its own, fits the placement
estimates of clock wires to extraction, repairs slew and load on extracted
wires in the ECO setup pass and by sizing alone in an ECO resize pass after
it, and ends every ECO pass with antenna rounds (runs r16 and r17). The
checks that the project writes were each run once on a planted bad input
(runs/checks_bad_inputs.rst).
