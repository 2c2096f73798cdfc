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
| Throughput | 2,048 clk_smp per block | 2,048 | r10, bench workload run, `FIGURE block_cycles` |
| Regeneration loop | at most 288 clk_smp | 70 in all 101 blocks | r10, `make check-loop` |
| Bit-exact output against the model | all runs | every bench run on RTL, synthesized and final netlists | r10, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.1% and 98.2% | r10 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | r10 |
| Setup at ss_100C_1v60, routed | no negative slack | -0.344 ns (1 endpoint) | r10 |
| Hold, removal in every mode and corner | no negative slack | +0.085 ns worst (ff) | r10 |
| Insertion delay at ss | 3.5 ns (clk_smp), 4.0 ns (divided) | 4.423 ns, 4.428 ns (2.529 ns at tt) | r10, clock reports |
| Skew within a domain, across crossings | 0.6 ns | 0.642 ns within clk_blk at ss, 0.372 ns across; 0.394 ns at tt | r10, clock reports |
| Clock-pin slew at tt | 150 ps | no pin over | r10 |
| Slew and load limits | none over | 935 pins over slew and 3 over load at ss | r10 |
| Static IR drop | 3% per rail | 0.05% at 137.6 mW (estimate: SRAMs at 6 mW each) | r10 |
| Outline | 5:1 at 45% starting utilization | 5.000:1, 44.94% | r10, floorplan check |
| Signal layers | met1 to met4 | met1 to met4 | r10, floorplan check |
| Scan | eight chains, hclk alone | 7 x 1,491 to 1,497 flops and 195 hclk flops, shift simulated | r10 |
| Routing, DRC, LVS | clean | router: no marker; DRC clean (SRAMs as black boxes); LVS clean | r10 |
| RTL against final netlist | equal | equal (542 of 32,709 points on random cycles) | r10 |
| Antennas | none | 59 nets over | r10 |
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
insertion delay and skew for each mode and corner, the floorplan and scan
targets on the final layout, the regeneration loop, four-state reset
simulations of the synthesized and final netlists and a shift through every
scan chain. `make handoff` writes the GDS, abstract LEF, netlist, Liberty
and SPEF per corner and the SDC of both modes.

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

Closed: the specification, interface, review and integration documents; the
reference model and its vectors; the RTL at E = 8, which is ready to freeze;
the testbench (bit-exact against the model, block period 2,048), coverage and
mutants above their bars; constraints of both modes; the flow from synthesis
through scan stitching, clock trunk and tree, repair, routing and GDS; hold
and removal in both modes; clock-pin slew; the rtl comparison; routing with
no router marker; equivalence, structure, crossings, gate simulation, power,
IR drop, DRC and LVS passing in sign-off.

Open (signoff/pending gives each figure): insertion delay at ss in every
domain and skew in clk_blk at ss; one setup endpoint at ss; slew and load on
routed nets; 59 antenna nets. The ECO passes (flow/eco.tcl, `make eco`) route
clean and take the slew misses from 938 to 339 and setup from -0.344 to
-0.272 ns, but the final stage's filler placement on their result did not
finish, so they stand outside the chain (run r10).
