# ==============================================================================
#  clock_repair.tcl  Setup repair with the clock tree built
# ==============================================================================

source flow/stage.tcl
source flow/tree_rc.tcl

set_dont_use $::env(DONT_USE)

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree is in.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The cloned branch gates gave test_mode and scan_en loads along the whole
# strip, and case analysis hides both nets from repair, so it is lifted
# around repair_design.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# conb_1 beside some cells breaks npc.2 once legalized
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

global_connect
check_supplies 1

report_stage
save_stage
