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

![Placed block](runs/layout_placed.png)

The table gives the specification's targets against what has been measured.
Each figure names the run or check that gave it; SRAM timing rests on the
macros' typical-only views, so every timing figure is an estimate.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 2,048 clk_smp per block | 2,048 | bench workload run, `FIGURE block_cycles` |
| Regeneration loop | at most 288 clk_smp | 70 | schedule calculator, asserted in every bench run |
| Bit-exact output against the model | all runs | 12 of 12 bench runs, E = 8 and 24 span runs | `make bench`, `make span-test` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `make mutants` |
| clk_smp setup at ss_100C_1v60, placed | within about 5% of 12.5 ns (-0.63 ns) | -0.111 ns | run r03, ideal clocks |
| clk_eq, clk_blk, hclk setup, placed | -1.25, -2.5, -1.0 ns | +2.72, +4.96, +1.85 ns | run r03 |
| Outline | 5:1 at 45% starting utilization | 5.000:1, 45.1% | floorplan check |
| Signal layers | met1 to met4 | met1 to met4 | floorplan check |
| Cells | about 36,000 planned | 89,886 (corrected, runs/r01) | flat synthesis |
| Skew, insertion delay | 0.6 ns; 3.5 and 4.0 ns | not built (no clock tree yet) | - |
| Static IR drop | 3% per rail | not run | - |
| Symbol error rate, 16-QAM at 23 dB Es/N0 | none set | 2.7e-4, tap error -35.7 dB | `make performance` (model) |

The block is **not signed off**. Figures above come from the commit named
with each run in runs/.

## Required tools

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off: bench, coverage, mutants, timing, layout and decks |
| OpenROAD-flow-scripts in `$FLOW_HOME` | synthesis |
| OpenROAD, OpenSTA, Yosys with read_slang | the project's own floorplan and placement stages |
| Verilator 5.046 (`/usr/local/bin`) | unit, span and top-level benches |
| Python 3 with NumPy and pytest | reference model, vector generator, scripts |
| sky130A with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT` | the kit |

## Test command

`bash .ci/run` installs the Debian packages it needs and runs `make ci`:
vector, table and ROM checks against their generators, the model's tests, the
unit benches, the RTL at EXCESS_SPAN 8 and 24 against the model, the schedule
calculator, `signoff run --only lock,design,bench` and `--only mutants`, the flow through detailed
placement, `signoff run --early` on the placed database, and the floorplan
check.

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

Closed: the specification, interface and review documents; the reference
model and its vectors; the full RTL at E = 8 with every unit and all eight
memories; the testbench (12 runs, bit-exact against the model, block period
2,048); mutants above their bars; the constraints of both modes; the flow
through detailed placement with `signoff run --early` passing.

Open (signoff/pending lists each): scan stitching, the clock tree, routing,
GDS and every check that needs them; coverage is not measured yet; gate
simulation is not run; placed clk_smp setup is -0.111 ns with ideal clocks
(run r03), inside the aim for placement but not met. Five mutants survive with recorded reasons (runs/r04_mutants.rst).
