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
| Throughput | 2,048 clk_smp per block | 2,048 | r28, bench workload run, `FIGURE block_cycles` |
| Regeneration loop | at most 288 clk_smp | 70 in all 113 blocks | r28, `make check-loop` |
| Bit-exact output against the model | all runs | every bench run on RTL, synthesized and final netlists | r28, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.1% and 98.2% | r28, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; survivors 4, 102 and 110 shown unreachable under the schedule by SBY proofs (tests/formal); mutant 103, alive after the status change, caught by the registers test's reset sweeps | r28 (r21, r23) |
| Setup at ss_100C_1v60, routed | no negative slack | +0.033 ns, no endpoint missing | r28 |
| Hold, removal in every mode and corner | no negative slack | +0.022 ns worst (ff) | r28 |
| Insertion delay at ss, from the pin | 3.5 ns (clk_smp), 4.0 ns (divided) | clk_smp 3.460 ns, clk_blk 3.448 ns, clk_eq 3.334 ns; 1.950 ns at tt, 1.295 ns at ff (release 1.3: 3.537 ns; release 1.2: 3.511 ns) | r28, clock reports (r27, r23 for the earlier releases) |
| Skew within a domain, across crossings | 0.6 ns | 0.416 ns in clk_smp and in scan mode at ss, 0.305 ns across; 0.271 ns at tt | r28, clock and crossing skew reports |
| Clock-pin slew at tt | 150 ps | no pin over (worst 112 ps) | r28, sign-off clocks check |
| Slew and load limits | none over | none over at any corner | r28 |
| Static IR drop | 3% per rail | 0.05% at 144.0 mW (estimate: SRAMs at 6 mW each) | r28 |
| Outline | 5:1 at 45% starting utilization | core 5,045.74 x 1,009.12 um, 5.000:1 (the floorplan check measures the core), 44.99%; die 5,065.98 x 1,030.88 um, 4.914:1 | r28, floorplan check |
| Signal layers | met1 to met4 | met1 to met4 | r28, floorplan check |
| Scan | eight chains, hclk alone | 6 x 1,501 and 1 x 1,498 flops and 195 hclk flops, shift simulated with no SRAM selected | r28 |
| Phase of clk_eq and clk_blk after reset | as specification 13.3 | as documented in 6 release cases on both netlists | r28, `make gate-phase` |
| Routing, DRC, LVS | clean | router: no marker; DRC clean (SRAMs as black boxes, density not checked); LVS clean | r28 |
| RTL against final netlist | equal | equal (558 of 32,785 points on random cycles) | r28 |
| Antennas | none | none | r28 |
| Cells | about 36,000 planned | 89,886 after the first flat synthesis (corrected, specification 15.3); 95,360 synthesized since release 1.3; cell area 932,172 um2 | r01, r28 |
| Symbol error rate, 16-QAM at 23 dB Es/N0 | none set | 2.7e-4, tap error -35.7 dB | `make performance` (model) |

The figures are those of run r28 (release 1.4, commit 638c528), from a
clean clone, whose sign-off verdict is **SIGNOFF PASS**, unless a row names
another run. Every target of the specification is met.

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

**Release 1.4** is commit 638c528, built, signed off and handed off by run
r28 from a clean clone with an empty build folder (runs/r28_release.rst):
`make signoff NUM_CORES=14 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record` built
every stage to the GDS, ran the whole sign-off command and the own checks,
and `make -k signoff-checks handoff NUM_CORES=4` ran beside the sign-off
command in the same clone. Its verdict is **SIGNOFF PASS**: 29
checks pass, with no pin over slew or load and no net over the antenna
ratio at any corner. Every own check passes, the clock reports included:
clk_smp's insertion at ss is 3.460 ns from the pin against 3.5 ns. Setup at
ss is met with 0.033 ns to spare and hold with 0.022 ns at ff.
No target of the specification is missed, and no item is pending.

The flow trims the clock tree on extracted wires before it balances it: a
tap whose latest functional register is later than 3.40 ns at ss from the
pin loses padding buffers, fewest first and never its last, and a branch
still later loses the clock buffers ahead of its gate (Stint-FDE
specification, section 16.5). Four sizing passes follow the ECO setup pass,
each on the extraction of the routing before it; the third puts a repeater
halfway along a net that stays over slew at its driver's largest size, and
the third and fourth make no pin swap. Release 1.3 (run r27) was rebuilt
by this flow rather than changed by an ECO on its database, so no ECO or
metal-change script for that database exists.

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

Known weaknesses, listed in runs/r28_release.rst:

- A tap with one padding buffer whose late branches have no clock buffer
  ahead of their gates cannot be trimmed. In run r28 two branches of tap
  north 5 stayed at 3.443 and 3.416 ns from the pin after the trim, over
  the 3.40 ns balance limit and under the specification's 3.5 ns.
- The clock tree stage pads the taps on the spine's straight-wire figures
  up to the latest branch before padding (3.653 ns in run r28) and leaves
  the branches over its own 3.20 ns limit as they are; only the trim pass
  after routing takes padding out.
- The ECO sizing needed four passes in run r28, and the pass count was
  found in that run: the setup pass's own repair read -0.292 ns once
  extracted (run r27: +0.030 ns). A later placement may need another pass.

Run r28 was not one uninterrupted make: the clock trim and sizing passes
were added while it ran, and make was started again in the same clone; the
record lists each start (runs/r28_release.rst, section 1). The stages that
make up release 1.4 took about 3 h 5 min at 14 threads, and the sign-off
command 52 min (DRC 3,147 s of it). A release run is pinned to `make signoff NUM_CORES=14 SIGNOFF_CORES=14
SIGNOFF_FLAGS=--record` with nothing beside the flow's stages, since the
router's results depend on the thread count.

Releases 1.3 (commit a3f7666, run r27), 1.2 (825f325, run r23), 1.1
(c705e21, run r18) and 1.0 (64d3238, run r15) rebuild from a clean clone
checked out at their commits with the commands of their own READMEs. Each
run record gives what that release measured: clk_smp's insertion at ss was
3.537, 3.511 and 3.701 ns from the pin in releases 1.3, 1.2 and 1.1, and
release 1.0 was SIGNOFF OPEN (runs/r15_release.rst).
