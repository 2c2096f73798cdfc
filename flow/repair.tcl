# ==============================================================================
#  repair.tcl  Electrical and setup repair at the slow corner
# ==============================================================================

source flow/stage.tcl

set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

source flow/sram_buffers.tcl

# The case analysis on scan_en hides its net from repair, which would leave
# the enable of every scan flop on one unbuffered net.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

global_connect
check_supplies

report_stage
save_stage
