# ==============================================================================
#  weights_noise.sby  Noise figure of the weight computer against the schedule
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
reach: depth 80
multiclock on
prove: aigsmt z3

[engines]
prove: abc pdr
unscheduled: smtbmc z3
reach: smtbmc z3

[script]
plugin -i slang
~unscheduled: read_slang --top weights_noise fde_pkg.sv fde_reciprocal.sv fde_weights.sv weights_noise.sv
unscheduled: read_slang -D UNSCHEDULED --top weights_noise fde_pkg.sv fde_reciprocal.sv fde_weights.sv weights_noise.sv
prep -top weights_noise
# clk_smp toggles at every solver step
select -set toggle w:global_clock %co:+[CLK] w:global_clock %d
formalff -clk2ff @toggle
chformal -remove a:src=fde_*

[files]
../../rtl/fde_pkg.sv
../../rtl/fde_reciprocal.sv
../../rtl/fde_weights.sv
weights_noise.sv
