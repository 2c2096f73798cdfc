# ==============================================================================
#  setup_endpoints.tcl  Worst setup endpoints by class
# ==============================================================================

# Run in openroad from the repository root with
#   SETUP_DB      the database
#   SETUP_MODE    func or scan
#   SETUP_CORNER  the Liberty corner, such as ss_100C_1v60
#   SETUP_SPEF    extracted parasitics of that corner
#   SETUP_REPORT  the report to write
#   SETUP_COUNT   how many endpoints (20 if unset)
#   SETUP_VIEWS   the folder of the SRAM Liberty copies (build/flow/views if
#                 unset)
# Each endpoint's worst path is classed by its start and end unit (the first
# level of the instance name), its clock pair, whether an SRAM starts or ends
# it, and the stage (cell arc and the wire into it) with the largest delay.

set mode   $::env(SETUP_MODE)
set corner $::env(SETUP_CORNER)
set count  [expr {[info exists ::env(SETUP_COUNT)] ? $::env(SETUP_COUNT) : 20}]

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib/sky130_fd_sc_hd__$corner.lib
set views build/flow/views
if {[info exists ::env(SETUP_VIEWS)]} {
  set views $::env(SETUP_VIEWS)
}
foreach view [glob $views/*.lib] {
  read_liberty $view
}
read_db $::env(SETUP_DB)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SETUP_SPEF)

# ------------------------------------------------------------------------------
#  Classes
# ------------------------------------------------------------------------------

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set master [[ord::get_db] findMaster [[[$pin instance] cell] name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

# ------------------------------------------------------------------------------
#  Endpoints
# ------------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  error "no setup path found"
}
set report [open $::env(SETUP_REPORT) w]
puts $report "# [file tail $::env(SETUP_DB)], $mode.sdc at $corner, [file tail $::env(SETUP_SPEF)]; worst $count setup endpoints"
puts $report [join {slack_ns start_unit end_unit launch capture sram worst_stage stage_ns endpoint} \t]
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set sram [expr {[is_macro $start_pin] ? "start" : ([is_macro $end_pin] ? "end" : "logic")}]

  # the stage with the largest delay: a pin's arrival less the arrival at the
  # pin before it, taken at each cell output with its input wire
  set points [get_property $end points]
  set worst_stage -
  set worst_delay 0.0
  set previous ""
  set stage_start ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [$pin is_driver]} {
      set delay [expr {$arrival - $stage_start}]
      if {$delay > $worst_delay} {
        set worst_delay $delay
        set worst_stage "[get_full_name $pin] ([[[$pin instance] cell] name])"
      }
    }
    if {$previous eq "" || [$pin is_driver]} {
      set stage_start $arrival
    }
    set previous $pin
  }

  puts $report [join [list [format %.4f [get_property $end slack]] [unit_of $start_pin] [unit_of $end_pin] \
    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
    $sram $worst_stage [format %.3f $worst_delay] [get_full_name $end_pin]] \t]
}
close $report
puts "setup_endpoints: [llength $ends] endpoints written to $::env(SETUP_REPORT)"
