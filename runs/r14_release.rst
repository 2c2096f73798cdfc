==============================================================
Run r14: release candidate from a clean clone (in progress)
==============================================================

1 Runs
======

Run r14 is the first run of the whole chain by one ``make signoff`` from a
clean clone, with an empty build folder, at 8 threads::

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record

It started at commit 29f139d, whose RTL holds the block count's increment
ready in a register (run r12's setup path, section 4). Make redoes a stage
when the content of its inputs changes (flow/flow.mk), so the run went on
from the first stage whose inputs a later commit changed, as listed below.

==================  ========  =========================================
Stages              Commit    Note
==================  ========  =========================================
synthesis to        29f139d   built once; no later commit changes their
detailed routing              inputs
antenna, first try  29f139d   stopped by hand: 1,539 router markers
                              (section 2)
antenna             0a1b07d   redone in two tries: access point retry,
                              marker check
clock balance and   c8b5ec0   the ECO setup pass's dont-use list
the ECO passes                (59bdb26) and the overflow of the ECO's
                              incremental global route (c8b5ec0)
==================  ========  =========================================

The stage times at 8 threads were: global placement 1,467 s, repair 483,
clock tree 89, clock repair 63, hold repair 35, scan hold 30, global routing
909, detailed routing 2,130 (no marker), antenna 1,557 (the second try).
Global routing read -0.420 ns of setup at ss after its repair (run r12:
-0.551) and +0.285 ns of hold.

2 The first antenna try
=======================

In round 0 of the first try the router stopped in the middle of its first
iteration with DRT-1231 (u_estimator.taps_q[827]/RESET_B without an access
point), at 1,539 markers. The stage removed that pin's net's wires and
routed again in the same session, as the ECO passes also did. The second
route started at 4,814 markers and ended at 1,539 (1,301 shorts, 234
spacing) after 64 iterations, the count at which the first had stopped, and
the stage went on into the clock balance pass with those markers, since the
stage only recorded them. The run was stopped by hand.

Two changes followed (commit 0a1b07d): a pin without an access point now
puts its net on the stage's access list and stops the stage, and the stage
recipe starts it again (at most five tries), routing the listed nets whole;
and a detailed route that ends with a marker stops the stage. The antenna
stage then ran again (0a1b07d). Its first try met DRT-1231 on the same pin,
listed net33490 and stopped; the second routed 618 nets again in round 0
(the 617 of the first try and the listed net) and ended every route with no
marker.

.. code-block:: text

   round    nets  diodes   decap rerouted opened  markers
   0          54      87     429      618      4        0
   1           3       3      20       26      0        0

   0 nets over the ratio after 2 rounds

3 State
=======

The clock balance pass then put in 456 clock buffers (widest branch
deficit at ss 0.693 -> 0.289 ns, 2 open nets rerouted whole), and the ECO
setup pass moved setup at ss from -0.019 to +0.001 ns (916 -> 344 pins over
slew or load in its own view, 85 cells, 1 open net rerouted whole). The
sign-off of the final database was running when this record was written.

4 Setup path of run r12
=======================

Run r12 missed setup by 0.330 ns on blocks_started[11] to [15]: the count
compare that decides a block's start ran on into the carry chain of the
16-bit block count. The sequencer now keeps blocks_next, which always reads
blocks_started + 1 (an assertion checks it), and start only selects it. The
bench (16 of 16), the unit tests, coverage and mutants passed on the changed
RTL before the run; the sign-off's equivalence of RTL and netlists runs in
this run's sign-off.
