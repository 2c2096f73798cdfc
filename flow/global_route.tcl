# ==============================================================================
#  global_route.tcl  Global routing and antenna repair
# ==============================================================================

source flow/stage.tcl
source flow/tree_rc.tcl

set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------

# The SRAMs leave only the channels and the west column for signals between
# the bands, so the lower layers keep a reserve for the detailed router.
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# ------------------------------------------------------------------------------
#  Repair on global-route wires
# ------------------------------------------------------------------------------

# An incremental route under an H trunk's double width and spacing rule
# stopped an antenna repair with GRT-0183 (heap underflow in 3D maze routing)
# on a tap net (run r17). A rule is taken off while the repairs reroute nets
# and put back for detailed routing; the spine has none.
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}

# Routed wires left 2,147 pins over the slew limit and setup 0.52 ns short at
# ss that placement estimates had not shown (run r09), so repair runs again on
# the global routes, and the nets it changes are routed again.
#
# repair_design and repair_timing route the nets they change again through
# incremental global routes of their own, so only the legalization after each
# repair is bracketed with global_route -start_incremental, as in the stock
# flow. With a repair inside a further bracket, the stage has stopped with
# GRT-0229 (an edge's usage read 65535, below zero), and the same database
# passed without it. The repairs take the router's congestion settings from
# grt::set_congestion_iterations and grt::set_allow_congestion.
#
# conb_1 beside some cells breaks npc.2 once legalized
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -global_routing
grt::set_congestion_iterations 50
grt::set_allow_congestion 0
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_design.rpt

# A repair move that leaves a gcell over capacity makes the incremental
# router reroute the nets around it on every later move: with 50 overflow
# iterations a move, the timing repair stood 2.5 h (run r16), and with
# overflow allowed and 5 iterations a move it took 9 minutes. Overflow left
# by the repair is resolved at the end of the stage, where the nets are
# routed again whole.
estimate_parasitics -global_routing
grt::set_congestion_iterations 5
grt::set_allow_congestion 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
global_route -start_incremental -allow_congestion -congestion_iterations 5
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_timing.rpt
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion_final.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

# The detailed router lays longer met3 runs than the guides on some nets, and
# no repair after it has converged, so the guides are held well under the
# limit.
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
foreach entry $rule_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
check_antennas -report_file $build/reports/antenna_global.rpt

# ------------------------------------------------------------------------------
#  Timing at global route
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $build/reports/global_route.rpt w]
puts $report "stage global_route, [file tail $::env(FLOW_SDC)], global routing parasitics\n"
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    puts $report [format "%-14s %-4s %8s" $::env(TIMING_CORNER) $side [sta::format_time [[lindex $paths 0] slack] 3]]
  }
}
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $build/reports/global_route.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $build/reports/global_route.rpt

global_connect
check_supplies 1
save_stage
