# ==============================================================================
#  repair.tcl  Electrical and setup repair at the slow corner
# ==============================================================================

source flow/stage.tcl

set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

global_connect
check_supplies

report_stage
save_stage
