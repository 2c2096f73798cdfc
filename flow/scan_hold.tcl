# ==============================================================================
#  scan_hold.tcl  Hold and removal repair in scan shift
# ==============================================================================

# Shift paths and the reset bypass are timed in scan mode only, so the
# functional hold repair does not see them. The fast corner is loaded alone,
# as in the functional repair.
set ::env(FLOW_SDC) constraints/scan.sdc
set stage_corners [list $::env(HOLD_CORNER)]
source flow/stage.tcl
source flow/tree_rc.tcl

set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# conb_1 beside some cells breaks npc.2 once legalized
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

global_connect
check_supplies 1

# worst hold and setup slack in shift at this corner
set report [open $build/reports/scan_hold.rpt w]
puts $report "stage scan_hold, scan.sdc at $::env(HOLD_CORNER), placement parasitics\n"
foreach side {min max} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  puts $report [format "%-4s %8s" $side [sta::format_time [[lindex $paths 0] slack] 3]]
}
puts $report "tns_hold_ns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
close $report

save_stage
