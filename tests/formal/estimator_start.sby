# ==============================================================================
#  estimator_start.sby  Estimator idle at every start of the schedule
# ==============================================================================

[tasks]
prove
unscheduled
reach

[options]
prove: mode prove
unscheduled: mode bmc
unscheduled: depth 80
unscheduled: expect fail
reach: mode cover
reach: depth 40
multiclock on
prove: aigsmt z3

[engines]
prove: abc pdr
unscheduled: smtbmc z3
reach: smtbmc z3

[script]
plugin -i slang
~unscheduled: read_slang --top estimator_start fde_pkg.sv fde_estimator_lane.sv fde_estimator.sv estimator_start.sv
unscheduled: read_slang -D UNSCHEDULED --top estimator_start fde_pkg.sv fde_estimator_lane.sv fde_estimator.sv estimator_start.sv
prep -top estimator_start
# clk_smp toggles at every solver step
select -set toggle w:global_clock %co:+[CLK] w:global_clock %d
formalff -clk2ff @toggle
chformal -remove a:src=fde_*

[files]
../../rtl/fde_pkg.sv
../../rtl/fde_estimator_lane.sv
../../rtl/fde_estimator.sv
estimator_start.sv
