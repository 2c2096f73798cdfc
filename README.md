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
| Throughput | 2,048 clk_smp per block | 2,048 | r27, bench workload run, `FIGURE block_cycles` |
| Regeneration loop | at most 288 clk_smp | 70 in all 113 blocks | r27, `make check-loop` |
| Bit-exact output against the model | all runs | every bench run on RTL, synthesized and final netlists | r27, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.1% and 98.2% | r27, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors 4, 102 and 110 shown unreachable under the schedule by SBY proofs (tests/formal); mutant 103, alive after the status change, caught by the registers test's reset sweeps | r27 (r21, r23) |
| Setup at ss_100C_1v60, routed | no negative slack | +0.031 ns, no endpoint missing | r27 |
| Hold, removal in every mode and corner | no negative slack | +0.050 ns worst (ff) | r27 |
| Insertion delay at ss, from the pin | 3.5 ns (clk_smp), 4.0 ns (divided) | 3.537 ns clk_smp (over by 0.037 ns); clk_blk 3.489 ns, clk_eq 3.477 ns; 1.985 ns at tt, 1.308 ns at ff (release 1.2: 3.511 ns; release 1.1: 3.701 ns) | r27, clock reports (r23, r18 and r19 for the earlier releases) |
| Skew within a domain, across crossings | 0.6 ns | 0.424 ns in clk_smp and in scan mode at ss, 0.319 ns across; 0.258 ns at tt | r27, clock and crossing skew reports |
| Clock-pin slew at tt | 150 ps | no pin over (worst 111 ps) | r27, sign-off clocks check |
| Slew and load limits | none over | none over at any corner | r27 |
| Static IR drop | 3% per rail | 0.05% at 143.4 mW (estimate: SRAMs at 6 mW each) | r27 |
| Outline | 5:1 at 45% starting utilization | core 5,045.74 x 1,009.12 um, 5.000:1 (the floorplan check measures the core), 44.99%; die 5,065.98 x 1,030.88 um, 4.914:1 | r27, floorplan check |
| Signal layers | met1 to met4 | met1 to met4 | r27, floorplan check |
| Scan | eight chains, hclk alone | 6 x 1,501 and 1 x 1,498 flops and 195 hclk flops, shift simulated with no SRAM selected | r27 |
| Phase of clk_eq and clk_blk after reset | as specification 13.3 | as documented in 6 release cases on both netlists | r27, `make gate-phase` |
| Routing, DRC, LVS | clean | router: no marker; DRC clean (SRAMs as black boxes, density not checked); LVS clean | r27 |
| RTL against final netlist | equal | equal (562 of 32,785 points on random cycles) | r27 |
| Antennas | none | none | r27 |
| Cells | about 36,000 planned | 89,886 after the first flat synthesis (corrected, specification 15.3); 95,360 synthesized in release 1.3 (release 1.2: 95,166) | r01, r27 |
| Symbol error rate, 16-QAM at 23 dB Es/N0 | none set | 2.7e-4, tap error -35.7 dB | `make performance` (model) |

The figures are those of run r27 (release 1.3, commit a3f7666), from a
clean clone, whose sign-off verdict is **SIGNOFF PASS**. One target of the
specification stays missed: clk_smp's insertion delay at ss, by 0.037 ns,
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
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | runs table, run records, layout picture, the clock tree and the units over the outline (`make pictures`) |

## Status

**Release 1.3** is commit a3f7666, built, signed off and handed off by run
r27 from a clean clone with an empty build folder (runs/r27_release.rst):
`make signoff NUM_CORES=14 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record` built
every stage to the GDS in 3 h 44 min and ran the whole sign-off command
and the own checks; `make -k signoff-checks handoff NUM_CORES=4` ran beside
the sign-off command in the same clone. Its verdict is **SIGNOFF PASS**:
29 checks pass, with no pin over slew or load and no net over the
antenna ratio at any corner. Every own check passes except the clock report
at ss, which fails on clk_smp's insertion delay, 3.537 ns from the pin
against 3.5 ns, the one target of the specification that stays missed
(signoff/pending). Setup at ss is met with 0.031 ns to spare.

Release 1.3 measures the first status transfer after a sample-side reset
from zero, so that a framing discard or a sent block counted right after
rst_smp_n sets its IRQ_STATUS bit (Stint-FDE interface, section 3); the
bench's registers test failed without it. Its flow is release 1.2's with
the changes of run r25: both clock balances aim the latest register of each
branch, held to 3.20 ns at ss from the pin on the clock tree stage's fitted
estimates and to 3.40 ns on extracted wires; the ECO setup and resize
passes repair to a margin of 10 ps; and every incremental route first
routes whole each net whose square wire end lies on a router worker's edge
inside a pin of its own net, which removed the DRT-1231 restarts. On
release 1.3's placement the slowest branch already read 3.538 ns from the
pin before the balance on extracted wires, so clk_smp's insertion came out
at 3.537 ns (release 1.2: 3.511 ns).

The RTL is frozen at commit 6c3dc4e, with two later changes that a run
report and a failing test called for (specification, section 1).

Closed at release 1.3: the specification, interface, review and integration
documents; the reference model and its vectors; the RTL at E = 8; the
testbench (bit-exact against the model, block period 2,048), coverage and
mutants above their bars; constraints of both modes; the flow from
synthesis through scan stitching, a spine per band with padded taps and
the tree, repair, routing, antenna repair in rounds with a connectivity
check after every incremental route, clock balance on extracted wires, the
ECO setup, resize, hold and scan-hold passes, and GDS; setup, hold and
removal in both modes at every corner; slew, load and antennas; skew within
every domain and across every crossing at every corner; clk_blk and clk_eq
insertion; clock-pin slew; the rtl comparison; routing with no router
marker; equivalence, structure, crossings, gate simulation, power, IR drop,
DRC and LVS passing in sign-off; the crossing skew report; the phase of the
divided clocks after reset; the scan shift with every SRAM deselected; the
hand-off views and their read-back; CI in about 15 to 20 minutes (929 s
locally on a clean clone of a3f7666 with an empty HOME).

Open at release 1.3 (run r27; the row of signoff/pending):

| Miss | Figure at ss | Cause |
|---|---|---|
| Insertion delay, own clock report | clk_smp 3.537 ns from the pin against 3.5 (release 1.2: 3.511 ns, release 1.1: 3.701 ns); clk_blk and clk_eq meet 4.0; tt and ff pass | the branch clock_free_north_3_28 of tap north 3 read 3.538 ns from the pin before the clock balance on extracted wires, above the balance's limit of 3.40 ns, while the clock tree stage had held its balance to 3.20 ns on placement estimates; the balance only adds delay; the spine is the fourth tree, after runs r10, r12 and r17 |

A clean-clone release of 1.3 took 4 h 52 min (17,515 s) in one run: 3 h 44 min at 14
threads from the clone to the GDS, with nothing beside it, then
58 min for the sign-off command (3,450 s of it in DRC), with the
own checks and the hand-off views (1,850 s at 4 threads) beside it, and
32 min for the own checks of `make signoff` itself. A release run
is pinned to `make signoff NUM_CORES=14 SIGNOFF_CORES=14
SIGNOFF_FLAGS=--record` with nothing beside the flow's stages, since the
router's results depend on the thread count. A release whose figures come
from another thread count than its trials' says so in its record.

Release 1.2 (commit 825f325, run r23) was SIGNOFF PASS with clk_smp's
insertion at 3.511 ns from the pin, after the spine per band and the
balance at the taps; it rebuilds from a clean clone checked out at its
commit with the commands of its own README (runs/r23_release.rst).

Releases 1.1 and 1.0 stay buildable from their commits: a clean clone
checked out at c705e21 or 64d3238 rebuilds and signs it off with the
commands of its own README. Release 1.1 (commit c705e21, run r18) was
SIGNOFF PASS with clk_smp's insertion at 3.701 ns from the pin (3.909 ns as
its report counted it, through the driving cell of the constraints), after
an H tree per band (runs/r18_release.rst).

Release 1.0 (commit 64d3238, run r15) was SIGNOFF OPEN, with 332 pins over
slew, one SRAM output over its load and 9 nets over the antenna ratio, and
the insertion of all three clocks over its limit (runs/r15_release.rst).
Release 1.1 gave each band a clock root of its own, fitted the placement
estimates of clock wires to extraction, repaired slew and load on extracted
wires in the ECO setup pass and by sizing alone in an ECO resize pass after
it, and ended every ECO pass with antenna rounds (runs r16 and r17).
