==============================
Own checks on bad inputs
==============================

1 What was run
==============

The project's own checks were run on bad inputs made from run r17's routed
build (commit 74d92a1) and from the hand-off views of release 1.0 (run r15).
The script tests/checks/bad_inputs.sh of commit cc3002b made the inputs and
ran the checks at 4 threads::

   tests/checks/bad_inputs.sh BUILD OUTPUT HANDOFF

BUILD is the build folder of run r17, OUTPUT an empty folder and HANDOFF the
folder of release 1.0's views. Each check runs with the command line of its
Makefile target, its paths pointed at OUTPUT. A case counts only when the
check exits with an error and its log holds the expected failure line.
Faults in the RTL, the vectors and the loop probe are planted in a copy of
the working tree in OUTPUT, since those checks read the repository.
Databases are edited in openroad, netlists with perl, and Liberty, SPEF and
reports with sed, awk and head.

The run took 21 minutes and ended with::

   30 cases, 29 failed as expected, 1 not

The script therefore exits with 1. The one case not seen is a weakness of
the hand-off read-back (section 3).

After that run the script was changed to run each check in a subshell and
no longer to ask for the build's own crossing summary, which no case reads.
Eight cases were then added and four checks changed (section 5), and each
new case was run alone on the inputs that section 5 names. The whole script
with its 38 cases then ran on run r23's build and hand-off views (section
7).

2 Results
=========

The cases and the first expected line that each check printed are listed
below. The command column names the Makefile target whose command line was
run.

==============  =============  ==============================  =============================================
Check           Command        Bad input                       Failure line seen
==============  =============  ==============================  =============================================
floorplan       check-final    u_dec macro turned to MX        FAIL macro orientation u_dec.u_macro MX
floorplan       check-final    lockup latch scan_lockup_3_0    FAIL scan chains ... chain 3 changes from
                               left out of chain 3             clk_smp to clk_eq without a lockup latch
floorplan       check-final    settings at 50 % utilization    FAIL starting utilization 44.94 % (setting
                                                               50 %, target 45 %)
floorplan       check-final    database missing                what(): basic_ios::clear: iostream error
clock report    clock-reports  clock_tap_south_5 made a        clk_smp skew 0.706 ns over 0.6 ns
                               clkbuf_1, func, tt
clock report    clock-reports  SPEF missing, func, tt          Error: clock_report.tcl, 50 cannot read file
crossing skew   crossing-skew  clock_tap_south_5 made a        clk_smp to clk_eq: skew -0.659 ns over 0.6 ns
                               clkbuf_1, func, tt
crossing skew   crossing-skew  SPEF missing, func, tt          CROSSING_SPEF: cannot read
loop            check-loop     pass 2 forward frame 219        FAIL: loop_bench exited with 1
                               cycles late
loop            check-loop     pass 2 input stamped 219        FAIL: 101 of 101 blocks over 288 clk_smp
                               cycles late by the probe        cycles (longest 289)
loop            check-loop     no verilator on PATH            FAIL: verilator is not on PATH
reset           gate-reset     irq_status[0] and               ERROR 143.100 ns: irq is x
                               irq_enable[0] without reset
phase           gate-phase     phase[0] set by the reset       FAIL: ... 6 of 6 phase cases did not pass
scan            gate-scan      SCE of phase[1] tied low        SCAN ERROR: chain 3: 1501 flops traced,
                                                               pattern never comes back whole
scan            gate-scan      csb1 of u_dec tied low          SRAM accesses during shift: 1757 (csb low
                                                               1757, unknown 0)
scan            gate-scan      synthesized netlist, no         FAIL: ... chain 0: net scan_in[0] after 0
                               chains                          flops reaches no scan flop, latch or scan_out
hand-off        handoff        tt SPEF missing                 FAIL: missing stint_fde_tt_025C_1v80.spef
hand-off        handoff        ss SPEF cut at 60 MB            FAIL: ... read_spef $spef: Error: 1670 ...
                                                               line 2296001, syntax error
hand-off        handoff        func ss Liberty without pin     FAIL: stint_fde_func_ss_100C_1v60.lib: 1 ports
                               irq                             missing, such as irq
hand-off        handoff        func ff Liberty a copy of the   FAIL: stint_fde_func_ff_n40C_1v95.lib: no cell
                               ss one                          stint_fde in library stint_fde_func_ff_n40C_1v95
hand-off        handoff        func ff Liberty with the ff     FAIL: 158 arcs not slower at ss than at tt and
                               name and conditions over the    at tt than at ff
                               ss delays
hand-off        handoff        crossing summary without the    FAIL: 5 sessions with 5 verdicts, not one for
                               scan ff session                 each mode and corner
hand-off        handoff        crossing summary with the       not seen with commit cc3002b: PASS, exit
                               failing func tt session above   status 0; with the fix of section 3: FAIL:
                                                               1 mode and corner sessions FAIL
vectors         check-vectors  one word of main/expected.hex   differs from the generator: ... expected.hex
                               changed
model test      model-test     the same vector                 FAILED model/test_model.py::
                                                               test_vectors_match_generator
twiddle table   check-vectors  twiddle of point 0 changed      ... fde_twiddle_rom.sv is not up to date
reciprocal      check-vectors  reciprocal of index 0 changed   build/check/fde_reciprocal.sv
table                                                          rtl/fde_reciprocal.sv differ
schedule        schedule       REGENERATOR_DEPTH 226, not 7    regeneration loop under limit -1 NEGATIVE
unit tests      unit-test      regenerator lanes start on      FAILED tests/unit/regenerator/
                               tap E-2, not E-1                test_regenerator.py::test_regenerator
span test       span-test      the same RTL                    SPAN FAIL: E = 8: bench did not pass
==============  =============  ==============================  =============================================

The clock cases use the typical corner, where run r17's build passes both
checks (its slow corner misses clk_smp insertion for real, 3.909 ns). The
slowed tap moves the latest clk_smp register from 2.242 to 2.754 ns, and
the skew within clk_smp from 0.194 to 0.706 ns and within clk_eq from 0.139
to 0.644 ns.

3 Failures not seen
===================

The hand-off read-back passes a crossing summary that holds a failing
session. The func tt session of release 1.0's summary was replaced by the
failing report of the slowed tap above, and check_handoff.py reported::

   crossing_skew.rpt          python         0.0  pass
                                                  5 of 6 mode and corner sessions PASS

It counted the sessions and verdicts but not whether each verdict is PASS.
The make rule that writes the summary only concatenates reports that passed,
so the case needs a summary written by hand or left from an older run. The
read-back now also fails on any session that does not pass. With that
change, check_handoff.py alone was run again on the same bad folder (the
whole script was not run again) and failed::

   crossing_skew.rpt          python         0.0  FAIL
                                                  FAIL: 1 mode and corner sessions FAIL

A fast-corner Liberty view that carries the slow delays under the fast
corner's name (the view that a session with all three corners loaded
writes) passed the read-back of commit c705e21 (PASS, exit status 0). The
comparison of the three corners' delays added in commit cc3002b catches it,
and this run used that version.

4 Notes on the cases
====================

A pass 2 frame late enough to make the loop longer than 288 cycles breaks
the schedule, and the bench stops on the sequencer's own assertion
(u_freq bin 8 written after its weighting read) before the loop is
measured. The limit itself was therefore shown with a copy of
tests/gate/loop_probe.sv that stamps each pass 2 input 219 cycles late.

5 Cases added after the run
===========================

Two faults that were first run by hand and passed (scan_lockup_3_0 left
out of chain 3 in the scan shift, the slicer's word error in the span test),
and the four parts of the hand-off read-back that had no planted fault,
became cases of the script, eight in all, so that it now plants 38. The
case of a missing database now expects the floorplan check's own line. The
inputs came from a clean clone of release 1.1 (commit c705e21) whose make
signoff was still running, so no routed database or hand-off folder of it
existed yet. Each case was run alone, with the check of the commit that
added it, on the nearest input that did exist.

With a missing database, openroad aborted inside read_db (exit status 134)
before check_floorplan.py could print a line of its own. The check now
looks for the file first.

The span test ran only with noise prediction off (NP_COEF 0), and the
slicer's word error feeds only the noise predictor. Each excess span now
runs a second time with NP_COEF 0xfd06f428, the modchange set's
coefficients, on vectors that the span test writes from the reference model
into its build folder (the span set's seed and blocks with one register
write ahead of block 0). The four runs take about 7 minutes, nearly all of
it the two Verilator builds.

The scan shift ran with unit delays, in which every branch sees its edge
within a few steps of the others, so a chain that enters a later branch
without its lockup latch still shifted. Two more shifts now force the
outputs of the branch gates to their clock input delayed, by 10 ns on
clk_eq and 20 ns on clk_blk, and then by 10 ns on clk_eq and 20 ns on
clk_smp. A later branch then captures after the launching flop has
changed, and the chain loses a shift. The two shifts cover crossings in
either order of a chain. The delays stay under half the 50 ns period, where
the latch opens again, and scan_in changes as much later. The plain shift
stays, because a forced gate output no longer shows its enable. The three
shifts run at once (--jobs, 3 by default) and took 9 minutes at two jobs on
the scan_hold netlist.

Every LEF check walked the pins that the abstract holds, so an abstract
without a pin passed. The read-back now compares the abstract's signal pins
and their directions with the netlist's ports. The antenna check took any
antenna line as an area, so a pin whose areas read 0 passed. It now asks
for an area above zero on every connected pin.

The table lists the new cases with the failure that each showed.

============  ========================  ========================  ============  ============================================
Check         Bad input                 Run on                    Before        After
============  ========================  ========================  ============  ============================================
floorplan     database missing          flow/settings.mk, no      abort, exit   ERROR  FileNotFoundError: no readable
                                        database                  status 134    database ... (exit status 2)
span test     slicer word error one     working tree with the     pass          SPAN FAIL: E = 8, noise prediction on ...
              LSB larger                fault, E = 8                            mismatch at block 5 symbol 0 (Q 227 for 228)
unit tests    the same RTL              tests/unit/slicer         fail          FAILED tests/unit/slicer/test_slicer.py (12
                                                                                failures)
scan shift    scan_lockup_3_0 made a    netlist written from the  pass          shift 2: SCAN ERROR: chain 3: 1501 flops
              buffer                    clone's scan_hold.odb                   traced, pattern back after 1500 shifts
hand-off      abstract without pin irq  abstract and netlist      pass          1 ports of the netlist without a pin, such
                                        written from the clone's                as irq
                                        scan.odb
hand-off      antenna areas of          the same abstract with    pass          1 connected pins without an antenna area
              s_axis_tvalid at 0        an area added                           above zero, such as s_axis_tvalid
hand-off      GDS without the label of  small GDS written in      fail          2 pins of the abstract without a label on
              pin y                     KLayout                                 their shape, such as ['VDD', 'y'] (VDD alone
                                                                                before the label was removed)
hand-off      scan.sdc reads PDK_ROOT   small SDC                 fail          line 5 reads an environment variable
hand-off      func.sdc without its      small SDC                 fail          no line names the generator
              generator line
============  ========================  ========================  ============  ============================================

Before is the check of the commit ahead of the change. The last three
checks were not changed, and their planted faults fail them as they
stand. The hand-off cases were run through the check's own functions, not
through the whole read-back, which needs every view. The same netlists
without a planted fault pass: the scan shift on the scan_hold netlist
passes all three shifts (8 chains, 10,699 scan flops, 249 clk_smp, 59 clk_eq
and 209 clk_blk gates), the abstract written from scan.odb has 180 signal
pins for 180 ports, and the span test passes its four runs.

6 Not covered
=============

The following were not run on a bad input:

- model/performance.py (make performance, outside CI) prints figures with
  no limit and fails only when no block is counted.
- The abstract's pin sides and layers, supply pins and obstructions
  (the OpenROAD part of the read-back) had no planted fault.
- The clock reports and crossing skew in scan mode and at the other
  corners, and the gate simulations of synth.v, use the same scripts as
  the cases above and were not repeated.
- The checks inside the flow stages (unconstrained endpoints, constraints
  that match nothing, macros, supplies) belong to the flow scripts and were
  not planted.
- The sign-off command and its configuration are not the project's and
  were left alone.

7 Full run on run r23's build
=============================

tests/checks/bad_inputs.sh of commit 825f325 ran at 4 threads on a copy of
run r23's build (a second clone of the same commit, whose ``make handoff``
wrote the hand-off views from that copy)::

   THREADS=4 tests/checks/bad_inputs.sh build OUTPUT

The run was stopped with the session after 35 of the 38 cases had reported; the last ones (the unit test and span test cases) did not report.

Of the 35 cases that reported, 32 failed as expected and 3 did not.
The table lists them with the failure that each showed.

==============  ==============================  ==============================  ================================================
Check           Bad input                       Expected failure                Seen
==============  ==============================  ==============================  ================================================
floorplan       u_dec macro turned to MX        FAIL macro orientation          FAIL  macro orientation      u_dec.u_macro MX
floorplan       lockup latch scan_lockup_3_0    FAIL scan chains, chain         FAIL  scan chains            8 chains of [1501,
                bypassed                        changes branch without a        1501, 1501, 1501, 1501, 1501, 1498, 195], 0 scan
                                                lockup latch                    flops on none
floorplan       settings at 50 % utilization    FAIL starting utilization       FAIL  starting utilization   44.94 % (setting 50
                                                                                %, target 45 %)
floorplan       database missing                ERROR FileNotFoundError: no     ERROR  FileNotFoundError: no readable database
                                                readable database               OUTPUT/databases/missing.odb
clock_report    south tap at clkbuf_1, func tt  skew over 0.6 ns                NOT SEEN: exit status 0, log
                                                                                OUTPUT/clock/slow_tap.log
clock_report    SPEF missing, func tt           Error or [ERROR line            Error: clock_report.tcl, 50 cannot read file
                                                                                OUTPUT/clock/missing.spef.
crossing_skew   south tap at clkbuf_1, func tt  skew over 0.6 ns                NOT SEEN: exit status 0, log
                                                                                OUTPUT/crossing/slow_tap.log
crossing_skew   SPEF missing, func tt           CROSSING_SPEF: cannot read      Error: crossing_skew.tcl, 38 CROSSING_SPEF:
                                                                                cannot read OUTPUT/crossing/missing.spef
check_loop      pass 2 forward frame 219        FAIL: loop_bench exited with 1  FAIL: loop_bench exited with 1 (log
                cycles late                                                     OUTPUT/loop/late_pass2/run.test=main.log)
check_loop      pass 2 input stamped 219        blocks over 288 clk_smp cycles  FAIL: 113 of 113 blocks over 288 clk_smp cycles
                cycles late                                                     (longest 289)
check_loop      no verilator on PATH            FAIL: verilator is not on PATH  FAIL: verilator is not on PATH
gate_reset      irq_status[0], irq_enable[0]    ERROR ... irq is x              ERROR 143.100 ns: irq is x
                unreset
gate_phase      phase[0] set by reset, not      phase cases did not pass        FAIL: OUTPUT/gate/phase_set.v: 6 of 6 phase
                cleared                                                         cases did not pass (logs in OUTPUT...
gate_scan       SCE of phase[1] tied low        SCAN ERROR: chain N             SCAN ERROR: chain 3: 1501 flops traced, pattern
                                                                                never comes back whole
gate_scan       csb1 of u_dec tied low          SRAM accesses during shift      SRAM accesses during shift: 1757 (csb low 1757,
                                                above 0                         unknown 0)
gate_scan       lockup latch scan_lockup_3_0 a  SCAN ERROR: chain 3 ...         SCAN ERROR: chain 3: 1501 flops traced, pattern
                buffer                          pattern back after (one shift   back after 1500 shifts
                                                short)
gate_scan       synthesized netlist, no chains  FAIL: ... chain or scan flop    FAIL: BUILD/flow/synth.v: chain 0: net
                                                                                scan_in[0] after 0 flops reaches no scan fl
check_handoff   tt SPEF missing                 FAIL: missing                   FAIL: missing stint_fde_tt_025C_1v80.spef
                                                stint_fde_tt_025C_1v80.spef
check_handoff   ss SPEF cut at 60 MB            FAIL: ...                       FAIL: Error: check_handoff_timing.tcl, 53
                                                stint_fde_ss_100C_1v60.spef     read_spef $spef: Error: 1670 OUTPUT/handoff/shor
check_handoff   func ss Liberty without pin     FAIL: ... ports missing, such   FAIL: stint_fde_func_ss_100C_1v60.lib: 1 ports
                irq                             as irq                          missing, such as irq
check_handoff   func ff Liberty a copy of ss    FAIL: ... stint_fde_func_ff_n4  FAIL: stint_fde_func_ff_n40C_1v95.lib: no cell
                                                0C_1v95.lib                     stint_fde in library stint_fde_func_ff_n40C_1v95
check_handoff   func ff Liberty with ss delays  FAIL: N arcs not slower at ss   FAIL: 158 arcs not slower at ss than at tt and
                                                than at tt                      at tt than at ff, such as ['ahb_rdata[0] hclk
                                                                                rising_edge cell\_
check_handoff   crossing summary without scan   FAIL: 5 sessions with 5         FAIL: 5 sessions with 5 verdicts, not one for
                ff                              verdicts                        each mode and corner
check_handoff   crossing summary with a FAIL    FAIL: ... sessions FAIL         NOT SEEN: exit status 0, log
                session                                                         OUTPUT/handoff/failed_summary.log
check_handoff   abstract without pin irq        FAIL: 1 ports of the netlist    FAIL: 1 ports of the netlist without a pin, such
                                                without a pin                   as irq
check_handoff   antenna areas of s_axis_tvalid  FAIL: 1 connected pins without  FAIL: 1 connected pins without an antenna area
                at 0                            an antenna area above zero      above zero, such as s_axis_tvalid
check_handoff   GDS without the label of irq    FAIL: 1 pins of the abstract    FAIL: 1 pins of the abstract without a label on
                                                without a label                 their shape, such as ['irq']
check_handoff   scan.sdc reads PDK_ROOT         FAIL: line N reads an           FAIL: line 88 reads an environment variable: set
                                                environment variable            lib_folder $::env(PDK_ROOT)/sky130A/libs.ref/sky
                                                                                130_fd_sc_hd/
check_handoff   func.sdc without its generator  FAIL: no line names the         FAIL: no line names the generator
                line                            generator
check_vectors   one expected output word        differs from the generator      differs from the generator: OUTPUT/repo_vectors/
                changed                                                         tests/cases/main/expected.hex
model_test      one expected output word        FAILED ...                      FAILED model/test_model.py::test_vectors_match_g
                changed                         test_vectors_match_generator    enerator - AssertionError: as...
gen_twiddle     twiddle of point 0 changed      is not up to date               OUTPUT/repo_twiddle/rtl/fde_twiddle_rom.sv is
                                                                                not up to date
gen_reciprocal  reciprocal of index 0 changed   files differ                    build/check/fde_reciprocal.sv
                                                                                rtl/fde_reciprocal.sv differ: byte 395, line 12
schedule        regenerator depth 226, not 7    regeneration loop under limit   regeneration loop under limit                -1
                                                ... NEGATIVE                    NEGATIVE
unit_test       regenerator lanes start on tap  FAILED tests/unit/regenerator   FAILED tests/unit/regenerator/test_regenerator.p
                E-2                                                             y::test_regenerator - assert ...
==============  ==============================  ==============================  ================================================

The three cases not seen come from one plant: clock_tap_south_5 made a
clkbuf_1. The hand-off case of a crossing summary with a failing session
takes that session from the slowed tap's crossing report, which passed, so
its summary held no failing session.
On the spine that tap's local tree takes the weak buffer's extra delay
with less spread than on release 1.1's H tree, and the skew at tt rose only
from 0.199 to 0.596 ns within clk_smp (0.593 ns within clk_eq), under the
0.6 ns limit, so both checks rightly passed: the plant was no longer a bad
input. The script now makes that tap a clkdlybuf4s50_1 (a delay buffer of
the smallest drive) and names the case after it. The clock report and the
crossing skew report, run by hand with the script's commands on a database
edited the same way, then failed::

   clk_smp skew 0.937 ns over 0.6 ns
   clk_eq skew 0.934 ns over 0.6 ns
   crossing clk_smp to clk_eq skew -0.868 ns over 0.6 ns

   clk_smp to clk_eq: skew 0.868 ns over 0.6 ns

The whole script was not run again with that change in this run; section 8
runs it.

8 Full run with the delay-buffer plant
======================================

tests/checks/bad_inputs.sh of commit 339991b, which plants the slowed tap as
a clkdlybuf4s50_1, ran in full at 4 threads on the same copy of run r23's
build and hand-off folder as section 7, beside the end of release 1.2's
sign-off command::

   THREADS=4 tests/checks/bad_inputs.sh BUILD OUTPUT

It took 4,268 s and ended with::

   38 cases, 38 failed as expected, 0 not

and exit status 0. Every case failed as expected, the slowed tap of the
clock and crossing skew reports (0.937 and 0.868 ns at tt) and the hand-off
case built on that crossing report among them. The table lists each case
with the failure that it showed; BUILD and OUTPUT stand for the build and
output folders of the command.

==============  ==============================  ==============================  ================================================
Check           Bad input                       Expected failure                Seen
==============  ==============================  ==============================  ================================================
floorplan       u_dec macro turned to MX        FAIL macro orientation          FAIL  macro orientation      u_dec.u_macro MX
floorplan       lockup latch scan_lockup_3_0    FAIL scan chains, chain         FAIL  scan chains            8 chains of [1501,
                bypassed                        changes branch without a        1501, 1501, 1501, 1501, 1501, 1498, 195], 0 scan
                                                lockup latch                    flops on none
floorplan       settings at 50 % utilization    FAIL starting utilization       FAIL  starting utilization   44.94 % (setting 50
                                                                                %, target 45 %)
floorplan       database missing                ERROR FileNotFoundError: no     ERROR  FileNotFoundError: no readable database
                                                readable database               OUTPUT/databases/missing.odb
clock_report    south tap at clkdlybuf4s50_1,   skew over 0.6 ns                clk_smp skew 0.937 ns over 0.6 ns
                func tt
clock_report    SPEF missing, func tt           Error or [ERROR line            Error: clock_report.tcl, 50 cannot read file
                                                                                OUTPUT/clock/missing.spef.
crossing_skew   south tap at clkdlybuf4s50_1,   skew over 0.6 ns                clk_smp to clk_eq: skew 0.868 ns over 0.6 ns
                func tt
crossing_skew   SPEF missing, func tt           CROSSING_SPEF: cannot read      Error: crossing_skew.tcl, 38 CROSSING_SPEF:
                                                                                cannot read OUTPUT/crossing/missing.spef
check_loop      pass 2 forward frame 219        FAIL: loop_bench exited with 1  FAIL: loop_bench exited with 1 (log
                cycles late                                                     OUTPUT/loop/late_pass2/run.test=main.log)
check_loop      pass 2 input stamped 219        blocks over 288 clk_smp cycles  FAIL: 113 of 113 blocks over 288 clk_smp cycles
                cycles late                                                     (longest 289)
check_loop      no verilator on PATH            FAIL: verilator is not on PATH  FAIL: verilator is not on PATH
gate_reset      irq_status[0], irq_enable[0]    ERROR ... irq is x              ERROR 143.100 ns: irq is x
                unreset
gate_phase      phase[0] set by reset, not      phase cases did not pass        FAIL: OUTPUT/gate/phase_set.v: 6 of 6 phase
                cleared                                                         cases did not pass (logs in OUTPUT/gate/...
gate_scan       SCE of phase[1] tied low        SCAN ERROR: chain N             SCAN ERROR: chain 3: 1501 flops traced, pattern
                                                                                never comes back whole
gate_scan       csb1 of u_dec tied low          SRAM accesses during shift      SRAM accesses during shift: 1757 (csb low 1757,
                                                above 0                         unknown 0)
gate_scan       lockup latch scan_lockup_3_0 a  SCAN ERROR: chain 3 ...         SCAN ERROR: chain 3: 1501 flops traced, pattern
                buffer                          pattern back after (one shift   back after 1500 shifts
                                                short)
gate_scan       synthesized netlist, no chains  FAIL: ... chain or scan flop    FAIL: BUILD/flow/synth.v: chain 0: net
                                                                                scan_in[0] after 0 flops reaches no scan fl
check_handoff   tt SPEF missing                 FAIL: missing                   FAIL: missing stint_fde_tt_025C_1v80.spef
                                                stint_fde_tt_025C_1v80.spef
check_handoff   ss SPEF cut at 60 MB            FAIL: ...                       FAIL: Error: check_handoff_timing.tcl, 53
                                                stint_fde_ss_100C_1v60.spef     read_spef $spef: Error: 1670 OUTPUT/handoff/shor
check_handoff   func ss Liberty without pin     FAIL: ... ports missing, such   FAIL: stint_fde_func_ss_100C_1v60.lib: 1 ports
                irq                             as irq                          missing, such as irq
check_handoff   func ff Liberty a copy of ss    FAIL: ... stint_fde_func_ff_n4  FAIL: stint_fde_func_ff_n40C_1v95.lib: no cell
                                                0C_1v95.lib                     stint_fde in library stint_fde_func_ff_n40C_1v95
check_handoff   func ff Liberty with ss delays  FAIL: N arcs not slower at ss   FAIL: 158 arcs not slower at ss than at tt and
                                                than at tt                      at tt than at ff, such as ['ahb_rdata[0] hclk
                                                                                rising_edge cell\_
check_handoff   crossing summary without scan   FAIL: 5 sessions with 5         FAIL: 5 sessions with 5 verdicts, not one for
                ff                              verdicts                        each mode and corner
check_handoff   crossing summary with a FAIL    FAIL: ... sessions FAIL         crossing_skew.rpt          python         0.0
                session                                                         FAIL
check_handoff   abstract without pin irq        FAIL: 1 ports of the netlist    FAIL: 1 ports of the netlist without a pin, such
                                                without a pin                   as irq
check_handoff   antenna areas of s_axis_tvalid  FAIL: 1 connected pins without  FAIL: 1 connected pins without an antenna area
                at 0                            an antenna area above zero      above zero, such as s_axis_tvalid
check_handoff   GDS without the label of irq    FAIL: 1 pins of the abstract    FAIL: 1 pins of the abstract without a label on
                                                without a label                 their shape, such as ['irq']
check_handoff   scan.sdc reads PDK_ROOT         FAIL: line N reads an           FAIL: line 88 reads an environment variable: set
                                                environment variable            lib_folder $::env(PDK_ROOT)/sky130A/libs.ref/sky
                                                                                130_fd_sc_hd/
check_handoff   func.sdc without its generator  FAIL: no line names the         FAIL: no line names the generator
                line                            generator
check_vectors   one expected output word        differs from the generator      differs from the generator: OUTPUT/repo_vectors/
                changed                                                         tests/cases/main/expected.hex
model_test      one expected output word        FAILED ...                      FAILED model/test_model.py::test_vectors_match_g
                changed                         test_vectors_match_generator    enerator - AssertionError: as...
gen_twiddle     twiddle of point 0 changed      is not up to date               OUTPUT/repo_twiddle/rtl/fde_twiddle_rom.sv is
                                                                                not up to date
gen_reciprocal  reciprocal of index 0 changed   files differ                    build/check/fde_reciprocal.sv
                                                                                rtl/fde_reciprocal.sv differ: byte 395, line 12
schedule        regenerator depth 226, not 7    regeneration loop under limit   regeneration loop under limit                -1
                                                ... NEGATIVE                    NEGATIVE
unit_test       regenerator lanes start on tap  FAILED tests/unit/regenerator   FAILED tests/unit/regenerator/test_regenerator.p
                E-2                                                             y::test_regenerator - assert ...
span_test       regenerator lanes start on tap  SPAN FAIL                       SPAN FAIL: E = 8, noise prediction off: bench
                E-2                                                             did not pass
unit_test       slicer word error one LSB       FAILED tests/unit/slicer        FAILED
                larger                                                          tests/unit/slicer/test_slicer.py::test_slicer -
                                                                                assert 1 == 0
span_test       slicer word error one LSB       SPAN FAIL: E = 8, noise         SPAN FAIL: E = 8, noise prediction on (NP_COEF
                larger                          prediction on                   0xfd06f428): bench did not pass
==============  ==============================  ==============================  ================================================

For the hand-off case of a crossing summary with a failing session, the
Seen column shows the row of check_handoff's summary for crossing_skew.rpt
(FAIL), which is the line that the script keeps; the case's log
(OUTPUT/handoff/failed_summary.log) holds the finding itself, ``FAIL: 1
mode and corner sessions FAIL``.
