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
| Throughput | 2,048 clk_smp per block | 2,048 | r14, bench workload run, `FIGURE block_cycles` |
| Regeneration loop | at most 288 clk_smp | 70 in all 101 blocks | r14, `make check-loop` |
| Bit-exact output against the model | all runs | every bench run on RTL, synthesized and final netlists | r14, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.1% and 98.2% | RTL freeze, sign-off coverage (passes in r12) |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | r14 |
| Setup at ss_100C_1v60, routed | no negative slack | +0.004 ns, no endpoint missing | r14 |
| Hold, removal in every mode and corner | no negative slack | +0.027 ns worst (ff) | r14 |
| Insertion delay at ss | 3.5 ns (clk_smp), 4.0 ns (divided) | 4.190 ns clk_smp, 4.201 ns clk_blk, 4.139 ns clk_eq (2.430 ns at tt) | r14, clock reports |
| Skew within a domain, across crossings | 0.6 ns | 0.278 ns in scan mode and 0.276 ns in clk_blk at ss, 0.244 ns across; 0.191 ns at tt | r14, clock and crossing skew reports |
| Clock-pin slew at tt | 150 ps | no pin over | r14 |
| Slew and load limits | none over | 332 pins over slew at ss (worst 1.23 ns, trunk inputs), 8 at tt, none at ff; 1 SRAM output over its load | r14 |
| Static IR drop | 3% per rail | 0.05% at 146.1 mW (estimate: SRAMs at 6 mW each) | r14 |
| Outline | 5:1 at 45% starting utilization | die 5,065.98 x 1,030.88 um, 5.000:1, 44.94% | r14, floorplan check |
| Signal layers | met1 to met4 | met1 to met4 | r14, floorplan check |
| Scan | eight chains, hclk alone | 6 x 1,501 and 1 x 1,498 flops and 195 hclk flops, shift simulated with no SRAM selected | r14 |
| Phase of clk_eq and clk_blk after reset | as specification 13.3 | as documented in 6 release cases on both netlists | r14, `make gate-phase` |
| Routing, DRC, LVS | clean | router: no marker; DRC clean (SRAMs as black boxes, density not checked); LVS clean | r14 |
| RTL against final netlist | equal | equal (560 of 32,785 points on random cycles) | r14 |
| Antennas | none | 9 nets over (buffers of the clock balance and ECO setup passes), none into an SRAM | r14 |
| Cells | about 36,000 planned | 89,886 after flat synthesis (corrected, specification 15.3) | r01 |
| Symbol error rate, 16-QAM at 23 dB Es/N0 | none set | 2.7e-4, tap error -35.7 dB | `make performance` (model) |

The block is **not signed off**: signoff/pending lists every miss with its
figure and cause.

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
24 against the model, the schedule calculator, `signoff run --only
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
netlists and a shift through every scan chain with no SRAM selected. `make
handoff` writes the GDS, abstract LEF, netlist, Liberty for both modes and
SPEF at each corner, standalone SDC of both modes and the crossing skew
report, and reads every view back.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-accurate reference model, vector generator, performance run |
| tests/ | vector sets (cases/), macro models, unit and span benches |
| constraints/ | one SDC per mode |
| flow/ | ORFS synthesis settings and the OpenROAD stages |
| scripts/ | generators, schedule calculator, floorplan check |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | runs table, run records, layout picture |

## Status

The RTL is frozen at commit 6c3dc4e, with one later change that the run r12
setup report called for (specification, section 1).

Closed: the specification, interface, review and integration documents; the
reference model and its vectors; the RTL at E = 8; the testbench
(bit-exact against the model, block period 2,048), coverage and mutants
above their bars; constraints of both modes; the flow from synthesis through
scan stitching, band clock trunks and tree, repair, routing, antenna repair
in rounds with a connectivity check after every incremental route, clock
balance on extracted wires, the ECO setup, hold and scan-hold passes, and
GDS; setup, hold and removal in both modes at every corner; skew within
every domain and across every crossing at every corner; clock-pin slew; the
rtl comparison; routing with no router marker; equivalence, structure,
crossings, gate simulation, power, IR drop, DRC and LVS passing in sign-off;
the crossing skew report; the phase of the divided clocks after reset; the
scan shift with every SRAM deselected; the hand-off views and their
read-back (run r14); CI in about 10 minutes.

Open (signoff/pending gives each figure, run r14): insertion delay at ss for
all three clocks (4.14 to 4.20 ns against 3.5 and 4.0), with the trunk 1.1
to 1.7 ns over its budget; slew on 332 pins at ss and 8 at tt, at the
inputs of the trunk's first stages and on long nets loaded by antenna
diodes; one SRAM output over its load; 9 antenna nets on buffers that the
clock balance and ECO setup passes add after the antenna stage. Run r14,
the release candidate, was built from a clean clone with an empty build
folder through four commits, so no release has been cut, although `make
handoff` on it wrote and read back every view (runs/r14_release.rst,
section 6).
