# ==============================================================================
#  stage_timing.tcl  Worst setup and hold of a routed database
# ==============================================================================

# Run in openroad from the repository root with
#   TIMING_DB      the database
#   TIMING_MODE    func or scan
#   TIMING_CORNER  the Liberty corner, such as ff_n40C_1v95
#   TIMING_SPEF    extracted parasitics of that corner
#   TIMING_REPORT  the report to write
#   TIMING_VIEWS   the folder of the SRAM Liberty copies (build/flow/views if
#                  unset)

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib/sky130_fd_sc_hd__$corner.lib
set views build/flow/views
if {[info exists ::env(TIMING_VIEWS)]} {
  set views $::env(TIMING_VIEWS)
}
foreach view [glob $views/*.lib] {
  read_liberty $view
}
read_db $::env(TIMING_DB)
# port budgets refer to the registers' mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set report [open $::env(TIMING_REPORT) w]
puts $report "[file tail $::env(TIMING_DB)], $mode.sdc at $corner, [file tail $::env(TIMING_SPEF)]"
puts $report [format "%-6s %10s %10s %9s" check wns_ns tns_ns failing]
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  puts $report [format "%-6s %10.4f %10.4f %9d" $check [expr {$slack * 1e9}] [expr {$total * 1e9}] $failing]
  puts $report ""
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 1 -format end -digits 4
  puts $report [sta::redirect_string_end]
}
close $report
