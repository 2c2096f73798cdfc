# ==============================================================================
#  final.tcl  Final database, netlist and DEF
# ==============================================================================

source flow/stage.tcl

# Fill cells alone close the rows: decap placed among routed wires can break
# their spacing.
filler_placement $::env(FINAL_FILL_CELLS)
global_connect
check_supplies 1
check_placement -verbose

write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells [list {*}$::env(FILL_CELLS) {*}$::env(FINAL_FILL_CELLS) sky130_fd_sc_hd__tapvpwrvgnd_1] $build/final_power.v

save_stage
