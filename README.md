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
| Throughput | 2,048 clk_smp per block | 2,048 | r17, bench workload run, `FIGURE block_cycles` |
| Regeneration loop | at most 288 clk_smp | 70 in all 101 blocks | r17, `make check-loop` |
| Bit-exact output against the model | all runs | every bench run on RTL, synthesized and final netlists | r17, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.1% and 98.2% | RTL freeze, sign-off coverage (passes in r17) |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; the four survivors change no port (run r17, section 8) | r17 |
| Setup at ss_100C_1v60, routed | no negative slack | +0.065 ns, no endpoint missing | r17 |
| Hold, removal in every mode and corner | no negative slack | +0.048 ns worst (ff) | r17 |
| Insertion delay at ss | 3.5 ns (clk_smp), 4.0 ns (divided) | 3.909 ns clk_smp (over), 3.863 ns clk_blk, 3.855 ns clk_eq (2.242 ns at tt) | r17, clock reports |
| Skew within a domain, across crossings | 0.6 ns | 0.334 ns in scan mode and 0.311 ns in clk_smp at ss, 0.264 ns across; 0.226 ns at tt | r17, clock and crossing skew reports |
| Clock-pin slew at tt | 150 ps | no pin over (worst 103 ps) | r17 |
| Slew and load limits | none over | none over at any corner | r17 |
| Static IR drop | 3% per rail | 0.05% at 146.0 mW (estimate: SRAMs at 6 mW each) | r17 |
| Outline | 5:1 at 45% starting utilization | die 5,065.98 x 1,030.88 um, 5.000:1, 44.94% | r17, floorplan check |
| Signal layers | met1 to met4 | met1 to met4 | r17, floorplan check |
| Scan | eight chains, hclk alone | 6 x 1,501 and 1 x 1,498 flops and 195 hclk flops, shift simulated with no SRAM selected | r17 |
| Phase of clk_eq and clk_blk after reset | as specification 13.3 | as documented in 6 release cases on both netlists | r17, `make gate-phase` |
| Routing, DRC, LVS | clean | router: no marker; DRC clean (SRAMs as black boxes, density not checked); LVS clean | r17 |
| RTL against final netlist | equal | equal (562 of 32,785 points on random cycles) | r17 |
| Antennas | none | none | r17 |
| Cells | about 36,000 planned | 89,886 after flat synthesis (corrected, specification 15.3) | r01 |
| Symbol error rate, 16-QAM at 23 dB Es/N0 | none set | 2.7e-4, tap error -35.7 dB | `make performance` (model) |

The figures are those of run r17 on commit 74d92a1, whose sign-off verdict
is **SIGNOFF PASS**. One target of the specification stays missed: clk_smp's
insertion delay at ss, which the project's own clock report checks (listed
in signoff/pending). Run r17 carried an earlier build forward through
several commits and is not one make command from a clean clone, so it is
no release. Release 1.0 is run r15 (commit 64d3238, SIGNOFF OPEN), as the
section Status below describes.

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

`tests/checks/bad_inputs.sh BUILD OUTPUT [HANDOFF]` (outside CI, since it
needs a routed build) plants 30 bad inputs and runs each own check on one
of them. Its run on run r17's build is recorded in
runs/checks_bad_inputs.rst, with the one case that passed at first and the
checks that had no planted fault.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-accurate reference model, vector generator, performance run |
| tests/ | vector sets (cases/), macro models, unit and span benches, the own checks on planted bad inputs (checks/) |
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

After release 1.0, main gives each band a clock root of its own, fits the
placement estimates of clock wires to extraction, repairs slew and load on
extracted wires in the ECO setup pass, and again by sizing alone in an ECO
resize pass after it, and ends every ECO pass with antenna rounds. The global
route stage allows overflow during its timing repair, which stood 2.5 hours
in run r16, and takes the trunk's rule off during its antenna repair, which
stopped with GRT-0183 in run r17.

Run r17 (runs/r17_roots_run.rst) carried run r16's clean-clone build through
these commits to commit 74d92a1 and gave **SIGNOFF PASS**: setup +0.065 ns at
ss, hold +0.048 ns at ff, no pin over slew or load, no net over the antenna
ratio, and clk_blk (3.863 ns) and clk_eq (3.855 ns) within their insertion
limit. The own clock report still fails on clk_smp's insertion delay, 3.909
ns against 3.5, after three trunk designs (runs r10, r12 and r17); the trunk
takes up to 2.82 ns against its 1.5 ns budget. Run r17 is not one make
command from a clean clone (its record lists the commits, the stages each
ran, one content stamp whose date was set back by hand and a copy of the
build), and make handoff was not run on it, so release 1.0's views stand.
