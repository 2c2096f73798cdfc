=====================
Stint-FDE runs
=====================

Every run that decided something is listed in the table below, newest last.
WNS and TNS are setup figures of clk_smp at ss_100C_1v60; hold is the worst
hold slack over the clock groups. Overflow and DRC are counted only once a
run reaches global and detailed routing.

====  ==========  ===================  =======  ========  =======  ========  =====  ============  ===============================
Run   Commit      Stage reached        WNS ns   TNS ns    Hold ns  Overflow  DRC    Area          Record
====  ==========  ===================  =======  ========  =======  ========  =====  ============  ===============================
r01   (RTL        synthesis by unit    -        -         -        -         -      100,822       r01_synthesis_by_unit.rst
      of 6161b36)                                                                   cells, E = 8
r02   6161b36     detailed placement   -1.578   -127.6    0.58     -         -      50 % util.    r02_first_placement.rst
r03   9fab193     detailed placement   -0.111   -0.185    0.52     -         -      50 % util.    r03_placement.rst
====  ==========  ===================  =======  ========  =======  ========  =====  ============  ===============================
