========================================================
Run r32: ECO electrical step order and EST-0104
========================================================

1 The stop
==========

On an 8-core, 23 GB machine, ``make signoff`` at the Makefile's defaults in
a clean clone of commit 56d8b4a with an empty build folder went through
global route (setup at ss -0.221 ns on estimates, no overflow), detailed
routing, the antenna stage and both clock passes, and stopped in the ECO
setup pass before its repair::

    stage eco_setup, try 1
    eco: 0 changed nets timed on placement estimates, the rest on extracted wires
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco_setup.tcl, 19 EST-0104

make signoff exited with 2 after 3 h 24 min, and no netlist, GDS or
sign-off followed. On the clock balance's extraction of that placement one
SRAM output, u_ring.u_macro/dout0[2], was over its load. Those figures are
from that machine's report; that build was not repeated here.

The electrical step of the setup pass (flow/eco.tcl) walked the drivers of
the pins over slew or load in name order, sized 73 cells up with
replace_cell, and then reached the SRAM, for which it called insert_buffer.
Since commit 05a2908 the pass estimates parasitics before its repair, and
from then on the estimator follows every direct edit of the database; the
resizer refuses to change the netlist while a net that such an edit touched
waits to be estimated again.

2 Probe
=======

A scratch probe on the ORFS gcd design, built here through its final stage
(outside the repository), ran each sequence below in an OpenROAD session of
its own after ``estimate_parasitics -placement`` and ``read_spef`` of the
design's extraction:

==========================================================  ============
Sequence                                                    Result
==========================================================  ============
replace_cell, then insert_buffer                            EST-0104
the same with no read_spef                                  EST-0104
odb dbInst_create and connect, then insert_buffer           EST-0104
odb dbInst_create and connect, then repair_timing -setup    EST-0104
insert_buffer, global_connect, insert_buffer                no stop
insert_buffer twice, global_connect, replace_cell,          no stop
estimate_parasitics -placement and read_spef again,
repair_design
replace_cell, estimate_parasitics -placement and            no stop
read_spef again, insert_buffer
==========================================================  ============

With no estimate in the session, replace_cell and then insert_buffer did
not stop. On the design's placed database, with a placement estimate only, an odb
cell made and connected and then clock_tree_synthesis -repair_clock_nets
did not stop, and repair_timing -setup after it did not stop either.

3 The change
============

Commit a664148: the electrical step buffers every SRAM output over its load
first, then runs global_connect and keeps the buffers, then sizes the other
drivers in the same order as before; the caller's estimate of the changed
nets, which already followed the step, clears the marks before
repair_design. A block with no SRAM output over its load takes the same
path as before. Specification 16.5 states the order and why.

The rest of the flow was read for the same order, a direct edit followed by
a resizer command that changes the netlist with no estimate between:

- floorplan and global placement: repair_tie_fanout, buffer_ports and
  insert_buffer run before any estimate in their sessions;
- repair stage: the SRAM buffers (insert_buffer), global_connect, then
  repair_design; global_connect marks nothing (section 2);
- clock tree stage: each trunk drive, padding and balance round starts with
  an estimate; after the last trunk round that widens a stage,
  clock_tree_synthesis -repair_clock_nets follows direct edits, which the
  probe of section 2 shows does not stop;
- clock repair, hold and scan hold stages, and global route: an estimate
  before each repair;
- scan stitching: insert_buffer after direct edits, in a session with no
  estimate;
- the clock trim and balance passes: estimate of the changed nets after
  buffers are taken out, before any insert_buffer;
- the sizing passes' buffers against drivers and halfway buffers
  (insert_buffer) run after the caller's estimate of the changed nets.

No other place was found where a resizer command that changes the netlist
follows a direct edit with no estimate between.

4 Block probe
=============

No placement built here had an SRAM output over its load, so the changed
step was run on this block with one planted. Two scratch copies of the
tree, outside the repository, one at a664148 and one at a664148 with
flow/eco.tcl of 56d8b4a, each had one line added to the electrical step
that puts u_ring.u_macro/dout0[2] (the pin of section 1, not over its load
on this placement) on the first list of pins over slew or load. Each ran
the ECO setup pass's script at 4 threads on run r32's antenna database,
beside run r32 (in the flow the pass reads the clock balance's database;
the antenna one was taken so that the probe could start before the clock
passes ended). The extraction had 784 pins over slew or load.

- 56d8b4a's step: the pass stopped with EST-0104 at the same line as on the
  8-core machine (``Error: eco_setup.tcl, 19 EST-0104``), 2 minutes in.
- a664148's step: 72 drivers sized up and 1 SRAM output buffered, 103 pins
  over slew or load left on the extracted wires; the estimate after the
  step timed 2 changed nets (the two halves of the buffered net) on
  placement; repair_design inserted 5 buffers for 11 slew violations, and
  repair_timing took setup from -0.053 to +0.031 ns on its own figures
  (4 buffers, 1 clone), and the pass went on to its incremental route.
  At 20:20 it was routing the changed nets again; its end was not seen
  before this record was written, so its after figure is not recorded.

5 Run r32
=========

Run r32 is ``make signoff`` with the Makefile's defaults (NUM_CORES 6,
SIGNOFF_CORES 8, no SIGNOFF_FLAGS) in a clean clone of commit a664148 with
an empty build folder, started at 15:16, with a copy of the locked limits
beside the clone. It shared the machine with a run of the CI (15:17 to
15:37) and with the two block probes of section 4 (from 19:07, 4 threads
each).

Figures read from its logs and reports up to the time of writing:

- the clock tree stage's trunk drive rounds widened 8, 4, 3 and 0 stages;
- global route: no overflow, setup at ss -0.475 ns on global-routing
  estimates, hold +0.161 ns;
- detailed routing ended with 0 violations; the antenna stage took 2 rounds
  (77 and 13 diodes);
- clock trim: nothing to repair; clock balance: -0.433 to -0.341 ns (the
  widest deficit of a branch against its target), 1 branch late on the
  pass's own figures, 123 clock buffers;
- stage times in seconds: global placement 2,927, repair 255, clock tree
  257, clock repair 123, hold 71, scan hold 62, global route 866, detailed
  routing 5,938, antenna 2,954, clock trim 110, clock balance 3,444.

At 20:20 the run was in the ECO setup pass, about 5 hours after its start.
Its electrical step had sized 69 drivers up and found no SRAM output over
its load (101 pins over slew or load left on the extracted wires), and its
repair had ended with no stop; it was routing the changed nets again.
Its ECO figures, sign-off verdict and own checks are not recorded here.

6 Not run or open
=================

- Run r32 had not ended when this record was written: no sign-off verdict
  and no own check of commit a664148 is recorded, so the requirement (make
  signoff from a clean checkout ending with SIGNOFF PASS and every own check
  passing) is not shown for this commit. The README's figures stay those of
  run r31 (commit 05a2908).
- The 8-core machine's build was not repeated here; its figures in section
  1 are from its report.
- The block probe of section 4 plants one SRAM pin and starts from the
  antenna database, not the clock balance's; its changed pass's end was not
  seen.
- The probes of sections 2 and 4 are scratch runs outside the repository,
  not tests in it.
- make handoff and tests/checks/bad_inputs.sh were not run.
