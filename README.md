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
| Throughput | 2,048 clk_smp per block | 2,048 | r15, bench workload run, `FIGURE block_cycles` |
| Regeneration loop | at most 288 clk_smp | 70 in all 101 blocks | r15, `make check-loop` |
| Bit-exact output against the model | all runs | every bench run on RTL, synthesized and final netlists | r15, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.1% and 98.2% | RTL freeze, sign-off coverage (passes in r15) |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | r15 |
| Setup at ss_100C_1v60, routed | no negative slack | +0.004 ns, no endpoint missing | r15 |
| Hold, removal in every mode and corner | no negative slack | +0.027 ns worst (ff) | r15 |
| Insertion delay at ss | 3.5 ns (clk_smp), 4.0 ns (divided) | 4.190 ns clk_smp, 4.201 ns clk_blk, 4.139 ns clk_eq (2.430 ns at tt) | r15, clock reports |
| Skew within a domain, across crossings | 0.6 ns | 0.278 ns in scan mode and 0.276 ns in clk_blk at ss, 0.244 ns across; 0.191 ns at tt | r15, clock and crossing skew reports |
| Clock-pin slew at tt | 150 ps | no pin over | r15 |
| Slew and load limits | none over | 332 pins over slew at ss (worst 1.23 ns, trunk inputs), 8 at tt, none at ff; 1 SRAM output over its load | r15 |
| Static IR drop | 3% per rail | 0.05% at 146.1 mW (estimate: SRAMs at 6 mW each) | r15 |
| Outline | 5:1 at 45% starting utilization | die 5,065.98 x 1,030.88 um, 5.000:1, 44.94% | r15, floorplan check |
| Signal layers | met1 to met4 | met1 to met4 | r15, floorplan check |
| Scan | eight chains, hclk alone | 6 x 1,501 and 1 x 1,498 flops and 195 hclk flops, shift simulated with no SRAM selected | r15 |
| Phase of clk_eq and clk_blk after reset | as specification 13.3 | as documented in 6 release cases on both netlists | r15, `make gate-phase` |
| Routing, DRC, LVS | clean | router: no marker; DRC clean (SRAMs as black boxes, density not checked); LVS clean | r15 |
| RTL against final netlist | equal | equal (560 of 32,785 points on random cycles) | r15 |
| Antennas | none | 9 nets over (buffers of the clock balance and ECO setup passes), none into an SRAM | r15 |
| Cells | about 36,000 planned | 89,886 after flat synthesis (corrected, specification 15.3) | r01 |
| Symbol error rate, 16-QAM at 23 dB Es/N0 | none set | 2.7e-4, tap error -35.7 dB | `make performance` (model) |

Run r15 is release 1.0 (commit 64d3238). The block is **not signed off**:
the verdict is SIGNOFF OPEN, and signoff/pending lists every miss with its
figure and cause (section Status below).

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

**Release 1.0** is commit 64d3238, built, signed off and handed off by run
r15: one `make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`
and one `make handoff` from a clean clone with an empty build folder
(runs/r15_release.rst). Its verdict is SIGNOFF OPEN: 27 checks pass, and the
antenna and electrical checks are open under the pending rows of that
commit. The own clock report fails at ss on insertion delay. The block is
not signed off.

The RTL is frozen at commit 6c3dc4e, with one later change that the run r12
setup report called for (specification, section 1).

Closed at release 1.0: the specification, interface, review and integration
documents; the reference model and its vectors; the RTL at E = 8; the
testbench (bit-exact against the model, block period 2,048), coverage and
mutants above their bars; constraints of both modes; the flow from
synthesis through scan stitching, band clock trunks and tree, repair,
routing, antenna repair in rounds with a connectivity check after every
incremental route, clock balance on extracted wires, the ECO setup, hold and
scan-hold passes, and GDS; setup, hold and removal in both modes at every
corner; skew within every domain and across every crossing at every corner;
clock-pin slew; the rtl comparison; routing with no router marker;
equivalence, structure, crossings, gate simulation, power, IR drop, DRC and
LVS passing in sign-off; the crossing skew report; the phase of the divided
clocks after reset; the scan shift with every SRAM deselected; the hand-off
views and their read-back; CI in about 10 minutes.

Open at release 1.0 (run r15; the rows of signoff/pending at commit 64d3238):

| Miss | Figure at ss | Cause |
|---|---|---|
| Insertion delay, own clock report | clk_smp 4.190 ns (3.5), clk_blk 4.201 ns and clk_eq 4.139 ns (4.0); tt and ff pass | the trunk takes 2.60 to 3.16 ns against its 1.5 ns budget: one root drives both bands over 1.4 mm branches, and splits and crowded taps cost more per mm than single stages |
| Slew | 332 pins over 0.75 ns at ss (worst 1.23 ns at the first trunk stage's inputs), 8 at tt, none at ff | the root net of both bands; 0.5 mm nets with 15 to 42 antenna diodes whose drivers the ECO setup pass did not size on extracted wires |
| Load | u_chan.u_macro/dout1[0], 50.14 fF against 27.56 at every corner | its route runs about 0.5 mm where placement put its load beside the pin, so the repair stage did not buffer it |
| Antennas | 9 nets, none into an SRAM | buffers of the clock balance (6) and ECO setup (3) passes, with no antenna repair after them |

After release 1.0, commit 144e242 gives each band a clock root of its own,
fits the placement estimates of clock wires to extraction, lets the ECO
setup pass size up drivers and buffer SRAM outputs on extracted wires, and
ends every ECO pass with antenna rounds (runs/r16_roots_and_eco.rst). On
run r14's clock balance result, which run r15 repeats, its setup pass left 94
pins over slew or load in its own view where the old pass left 344, ended at
+0.061 ns of setup where the old one ended at +0.001, and left 1 antenna net
after five rounds, where release 1.0 has 9. In the tree trial the slowest functional branch fell
0.125 ns. A clean-clone run of that flow (commit 9576dbc) had not finished
when these figures were written: its global routing stage was still in
repair_timing after 2.5 hours, where release 1.0's took 16 minutes, for a
cause not yet found. No sign-off figure stands for that flow yet, and
signoff/pending on main keeps an antenna row for it, since its setup pass
left one net that its rounds could not mend (run r16, section 5).
