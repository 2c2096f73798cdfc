# ==============================================================================
#  synth_names.tcl  Register arrays mapped to flops by word
# ==============================================================================

# Shift rings and delay lines are written as arrays, which Yosys infers as
# memories and merges into wide words before it maps them to flops. The flops
# are then named by the merged word (samples[1][383]) and no longer match the
# RTL bits, so the arrays are mapped here, each word at its own width.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
