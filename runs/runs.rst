=====================
Stint-FDE runs
=====================

Every run that decided something is listed in the table below, newest last.
WNS and TNS are setup figures of clk_smp at ss_100C_1v60, on placement
estimates up to detailed placement and on extracted wires after routing.
Hold is the worst hold or removal slack in any mode and corner that the run
measured. Overflow and DRC are counted only once a run reaches global and
detailed routing.

====  ========  ====================  ======  =======  =======  ========  =====  ==============  ======================
Run   Commit    Stage reached         WNS ns  TNS ns   Hold ns  Overflow  DRC    Area            Record
====  ========  ====================  ======  =======  =======  ========  =====  ==============  ======================
r01   6161b36   synthesis by unit     -       -        -        -         -      100,822 cells   r01_synthesis_by_unit
r02   6161b36   detailed placement    -1.578  -127.6   0.58     -         -      50% util.       r02_first_placement
r03   9fab193   detailed placement    -0.111  -0.185   0.52     -         -      50% util.       r03_placement
r04   319d9ec   mutants               -       -        -        -         -      -               r04_mutants
r05   081e6de   bench, coverage,      -       -        -        -         -      -               r05_verification
                gate simulation
r06   081e6de   clock tree            -0.616  -2.25    0.100    -         -      50% util.       r06_clock_tree
r07   63038ad   routed, signed off    -0.629  -        -0.700   0         0      50% util.       r07_first_route
r08   f78aa6c   routed, signed off    -0.347  -        -0.858   0         0      898,699 um2     r08_signoff
r09   f9fa002   routed, signed off    -0.521  -        0.051    0         0      906,227 um2     r09_clock_tree_and_repairs
r10   e1c9654   routed, signed off,   -0.344  -        0.085    0         0      916,052 um2     r10_signoff
                ECO passes
r11   320fde4   trunk table, trial    -       -        -        -         -      -               r11_trunk,
                trees, slew and                                                                  r11_electrical
                antenna analysis
r12   98f3ad4   routed, signed off    -0.330  -        0.016    0         0      935,275 um2     r12_signoff
r13   c8b5ec0   run r12's routing     0.000   -        0.002    0         0      939,029 um2     r13_eco_chain
                through antenna
                rounds,
                clock balance, ECO
                passes; signed off
r14   c43db8f   clean clone through   0.004   -        0.027    0         0      936,653 um2     r14_release
                four commits,
                routed, signed off
                (release candidate)
r15   64d3238   release 1.0: clean    0.004   -        0.027    0         0      936,653 um2     r15_release
                clone, one make
                signoff and make
                handoff
r16   144e242   root per band,        -       -        -        -         -      -               r16_roots_and_eco
                fitted clock wire
                estimates, ECO
                electrical and
                antenna repair: tree
                trials, ECO setup
                pass on r14's data;
                clean-clone run of
                9576dbc, stopped in
                global route
r17   74d92a1   r16's build carried   0.065   -        0.048    0         0      940,940 um2     r17_roots_run
                on: global route
                repair and antenna
                fixes, ECO resize
                pass; signed off
r18   c705e21   release 1.1: clean    0.065   -        0.048    0         0      940,940 um2     r18_release
                clone, one make
                signoff and make
                handoff; signed off
r19   c705e21   clean clone to        -       -        -        0         -      -               r19_trunk_stages
                detailed routing
                (stopped); insertion
                from the pin, trunk
                stage table
r20   384114d   spine trials at the   -       -        -        -         -      -               r20_spine_trials
      to        clock tree on run
      b65a6a9   r19's placement
r21   222df6e   SRAM access counts,   -       -        -        -         -      -               r21_mutant_tests
                reset cases, SBY
                proofs of three
                mutants
r22   1a41302   spine: clock tree     -       -        -        0         0      -               r22_spine_run
                to detailed routing
                in seven attempts
                (stopped in the
                antenna stage)
r23   825f325   release 1.2: clean    0.0004  -        0.031    0         0      932,918 um2     r23_release
                clone, make signoff
                of the spine (again
                after the sign-off
                was stopped in DRC)
                and make handoff;
                signed off
r24   1a41302   r22's build on from   -       -        -        -         0      -               r24_spine_balance
                detailed routing:
                antenna rounds and
                clock balance
                (stopped in ECO
                setup)
r25   b515e2b   branch tables of      -       -        -        0         0      -               r25_clock_branches
      and       r23; balance to the
      6677472   latest register from
                r23's detailed
                placement (stopped
                after the clock
                balance)
r26   6677472   clean clone with the  -       -        -        -         -      -               r25_clock_branches
                scan enables off in
                global placement
                (stopped in global
                route, GRT-0229)
r27   a3f7666   release 1.3: clean    0.031   -        0.050    0         0      930,540 um2     r27_release
                clone, make signoff
                at 14 threads, make
                -k signoff-checks
                handoff beside;
                signed off
r28   638c528   release 1.4: clean    0.033   -        0.022    0         0      932,172 um2     r28_release
      (from     clone, clock trim
      f4bd94a)  pass and four sizing
                passes added while
                it ran, make
                restarted in the
                clone; signed off
r29   81930d7   global route stop     0.046   -        0.031    0         0      -               r31_clean_checkout
                of 2976ed8; stage
                repairs outside the
                brackets, make
                signoff from the
                stopped build
                (verdict not seen)
r30   fd187ec   clean clone to the    0.083   -        0.033    0         0      932,813 um2     r31_clean_checkout
      then      antenna stage, then
      05a2908   ECO passes on
                placement estimates
                of changed nets;
                signed off
r31   05a2908   clean clone, make     0.098   -        0.034    0         0      932,823 um2     r31_clean_checkout
                signoff at the
                defaults (6 and 8
                threads); own checks
                beside; signed off
r32   a664148   clean clone, make     -0.475  -        0.161    0         0      -               r32_eco_order
                signoff at the
                defaults; reached
                the ECO setup pass
                when recorded (GR
                figures)
====  ========  ====================  ======  =======  =======  ========  =====  ==============  ======================
