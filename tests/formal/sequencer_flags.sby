# ==============================================================================
#  sequencer_flags.sby  Weights-valid flags against the first valid taps
# ==============================================================================

[tasks]
prove
unscheduled
reach

[options]
prove: mode prove
prove: depth 8
unscheduled: mode prove
unscheduled: expect fail
reach: mode cover
reach: depth 40
multiclock on
unscheduled: aigsmt z3

[engines]
prove: smtbmc z3
unscheduled: abc pdr
reach: smtbmc z3

[script]
plugin -i slang
~unscheduled: read_slang --top sequencer_flags fde_pkg.sv fde_feeder.sv fde_sequencer.sv sequencer_flags.sv
unscheduled: read_slang -D UNSCHEDULED --top sequencer_flags fde_pkg.sv fde_feeder.sv fde_sequencer.sv sequencer_flags.sv
prep -top sequencer_flags
# clk_smp toggles at every solver step
select -set toggle w:global_clock %co:+[CLK] w:global_clock %d
formalff -clk2ff @toggle
chformal -remove a:src=fde_*

[files]
../../rtl/fde_pkg.sv
../../rtl/fde_feeder.sv
../../rtl/fde_sequencer.sv
sequencer_flags.sv
