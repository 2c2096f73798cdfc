=====================
Run r18: release 1.1
=====================

1 Run
=====

Run r18 is release 1.1: one ``make signoff`` and then one ``make handoff``
of commit c705e21, from a clean clone with an empty build folder, at 8
threads::

   git clone <main> stint_fde && cd stint_fde
   make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
   make handoff NUM_CORES=8

Commit c705e21 holds the inputs of every stage of run r17 (commit 74d92a1
and its records), so this run repeats run r17 in one command, with the ECO
passes in the chain. No file of the clone was changed during the two make
commands. The folder beside the clone held a copy of the locked limits, so
the lock check ran. Afterwards the clone was brought to commit fe39e5b,
whose hand-off read-back also compares the three corners' Liberty views and
fails on a crossing session that does not pass, and ``make handoff`` was run
once more. Only the read-back ran again, since no view's input had changed.

``make signoff`` took 15,866 s (4 h 24 min) and ended with exit status 2
(make stops with an error), since the own clock report fails at ss (section
4). ``make handoff`` took 340 s and ended with status 0, and its second run
on commit fe39e5b 27 s.

Stage times at 8 threads, in seconds:

=========================  =========  =========================  =========
Stage                      Time       Stage                      Time
=========================  =========  =========================  =========
synthesis                  about 100  detailed routing           2,201
floorplan to scan          25         antenna (second try)       2,634
global placement           1,626      clock balance              1,668
stitch, repair             519        ECO setup                  1,098
detailed placement         30         ECO resize                 1,055
clock tree, clock repair   179        ECO hold                   66
hold, scan hold            74         ECO scan hold              62
global routing             665        final                      47
=========================  =========  =========================  =========

The antenna stage's first try stopped about 7 minutes in with DRT-1231 on
u_estimator.taps_q[421]/RESET_B, and the stage recipe started it again, as
in run r17. The sign-off command took about 41 minutes, its longest check (DRC)
2,379 s, and the own checks about 12 minutes after it.

2 Sign-off
==========

The verdict line reads::

   SIGNOFF PASS stint_fde: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

Setup +0.065209 ns at ss, hold +0.048231 ns at ff, no pin over slew,
capacitance or fanout at any corner, no net over the antenna ratio, DRC 0
(SRAMs as black boxes, density not checked), LVS clean, and the RTL equal to
the final netlist (562 of 32,785 compare points on 20,000 random cycles, not
by proof). Cell area 9.4094e+05 um2, power 146.04 mW and static IR drop
0.052% (both estimates, since the SRAMs have typical views only), clock-pin
slew 103 ps at tt. The mutant check caught 29 of 30 and 17 of 20 in control
logic, with the four survivors of run r17 (its record, section 8). The
verdict lines are in runs/excerpts/r18_signoff.txt. The record check wrote
runs/signoff.csv, which equals run r17's.

3 Figures against run r17
=========================

Run r17 carried an earlier build forward through several commits. This run
gives the same figures in every report compared: the sign-off figures line,
runs/signoff.csv, the six clock reports, the crossing skew report, the flow
reports of the antenna rounds and the ECO setup pass, and the routed picture
(byte for byte the same PNG).

========================================  ==========  ==========
Figure                                    r17         r18
========================================  ==========  ==========
Setup at ss, ns                           +0.065      +0.065
Worst hold, ns                            +0.048      +0.048
clk_smp insertion at ss, ns               3.909       3.909
clk_blk insertion at ss, ns               3.863       3.863
clk_eq insertion at ss, ns                3.855       3.855
Worst skew in a domain at ss, ns          0.334       0.334
Crossing skew at ss, ns                   0.264       0.264
Slew and load misses                      0           0
Antenna nets                              0           0
Power, mW (estimate)                      146.0       146.0
Cell area, um2                            940,940     940,940
========================================  ==========  ==========

4 Own checks
============

``make signoff`` ran the own checks after the sign-off command, each with
-k, in the same make.

==================================  ==================================================
Check                               Result
==================================  ==================================================
clock reports, six                  fail at ss in functional mode (clk_smp
                                    insertion), pass in scan mode at ss and at tt
                                    and ff
crossing skew report                pass, worst 0.264 ns at ss (clk_smp to clk_eq)
floorplan and scan check            12 of 12 pass
regeneration loop                   pass, 70 clk_smp cycles in 101 blocks
reset simulation                    pass on the synthesized and final netlists
clock phase simulation              pass in 6 cases on both netlists
scan shift                          pass, 8 chains, 10,699 flops, no SRAM selected
==================================  ==================================================

The clock report at ss reads, in part::

   clock        flops early_min  late_max      mean      skew ins_lim skew_lim
   clk_smp       5115     3.172     3.909     3.729     0.311     3.5    0.60
   clk_blk       4233     3.193     3.863     3.735     0.288     4.0    0.60
   clk_eq        1159     3.174     3.855     3.717     0.254     4.0    0.60

   clock       tapped trunk_min trunk_max local_min local_max late:trunk late:local
   clk_smp       5115     2.473     2.819     0.849     1.264     2.753     1.156

   FAIL
     clk_smp insertion 3.909 ns over 3.5 ns

At tt the latest register sees 2.242 ns and at ff 1.509 ns. The worst skew
in a domain is 0.334 ns (scan mode, ss). The excerpts are
runs/excerpts/r18_clock_*.rpt and runs/excerpts/r18_crossing_skew.rpt.

5 Hand-off
==========

``make handoff`` wrote the GDS, the abstract LEF, the netlist, SPEF at ss,
tt and ff, Liberty of both modes at each corner (each written in a session
of its own with one corner loaded), the SDC of both modes and the crossing
skew report, and its read-back of commit c705e21 passed. The read-back of
commit fe39e5b on the same views passed as well (runs/excerpts/r18_handoff.rpt).
In OpenSTA the netlist with each corner's SPEF gave setup +0.065 ns at ss and
hold +0.048 ns at ff in functional mode, as the sign-off did. In scan mode
check_setup reported nothing, so the hclk input delay of scan.sdc removed
release 1.0's warning. The fast views' delays are 0.32 to 0.40 times the slow
ones, with the same 158 arcs in functional and 162 in scan mode at every
corner.

6 Release 1.1
=============

Release 1.1 is commit c705e21 and the views that this run wrote. Its
sign-off verdict is SIGNOFF PASS. One target of the specification stays
missed: clk_smp's insertion delay at ss, 3.909 ns against 3.5 ns, which the
project's own clock report checks and signoff/pending lists, after three
trunk designs (runs r10, r12 and r17). The integration notes, section 2.6,
give what the top must allow for.

7 Not run or open
=================

- clk_smp's insertion delay at ss stays over its limit (section 4).
- The mutant survivors 4, 100, 102 and 110 have no test that catches them
  (run r17, section 8).
- The rtl comparison is not a proof for 562 compare points, and DRC did not
  check density or the SRAMs' insides, as the sign-off's notes state.
