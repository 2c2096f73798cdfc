# ==============================================================================
#  global_place.tcl  Port buffers and global placement
# ==============================================================================

source flow/stage.tcl

# every endpoint of the scan netlist constrained
check_constraints
check_macros
check_supplies

set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------------------
#  Port buffers
# ------------------------------------------------------------------------------

buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports skips inputs under case analysis
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name input_$port
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

# conb_1 beside some cells breaks npc.2 once legalized
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
# CI turns timing-driven mode off in its own build, because its checks judge
# no slack and the timing-driven passes take most of the stage.
if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -density $::env(PLACE_DENSITY) -timing_driven
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

report_stage
save_stage
