# ==============================================================================
#  check_handoff_timing.tcl  Read-back of one mode's timing views in sta
# ==============================================================================

# Run in sta with HANDOFF (the hand-off folder), HANDOFF_MODE, HANDOFF_CORNER
# and FLOW_VIEWS (the SRAM Liberty copies). Each finding is printed on a line
# of its own, failures as "FAIL: ...", and the last line is "done".

set handoff $::env(HANDOFF)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set failures {}

proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error "$command: $message"
  }
  return $text
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set views [glob -nocomplain $::env(FLOW_VIEWS)/*.lib]
if {[llength $views] == 0} {
  error "no SRAM Liberty views in $::env(FLOW_VIEWS)"
}
foreach view $views {
  read_liberty $view
}
set messages [captured {read_verilog $handoff/stint_fde.v}]
append messages [captured {link_design stint_fde}]
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
  fail "netlist: $line"
}
puts "netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

set spef $handoff/stint_fde_$corner.spef
set messages [captured {read_spef $spef}]
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
  fail "[file tail $spef]: $line"
}

# A driver with no load has no parasitics. Every other must be annotated.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr unannotated
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    fail "[file tail $spef]: $name drives $loads pins without parasitics"
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  error "report_parasitic_annotation: output not understood"
}
if {$partial > 0} {
  fail "[file tail $spef]: $partial drivers partially annotated"
}
puts "[file tail $spef]: every loaded driver annotated, $unloaded drivers without load"

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------

set sdc $handoff/$mode.sdc
set messages [captured {read_sdc $sdc}]
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
  fail "[file tail $sdc]: $line"
}
# Sign-off judges the constraints themselves. What check_setup finds is
# only recorded, such as hclk, which no register sees in scan mode.
set messages [captured {check_setup -verbose}]
foreach line [split [string trim $messages] \n] {
  puts "[file tail $sdc]: check_setup: [string trim $line]"
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "%s: %d clocks, worst setup %.3f ns, worst hold %.3f ns" [file tail $sdc] \
  [llength [all_clocks]] [expr {$setup * 1e9}] [expr {$hold * 1e9}]]

# ------------------------------------------------------------------------------
#  Timing view
# ------------------------------------------------------------------------------

set library stint_fde_${mode}_$corner
set liberty $handoff/$library.lib
set messages [captured {read_liberty $liberty}]
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
  fail "[file tail $liberty]: $line"
}
set view [get_lib_cells -quiet $library/stint_fde]
if {![llength $view]} {
  fail "[file tail $liberty]: no cell stint_fde in library $library"
} else {
  set view_pins [dict create]
  foreach pin [get_lib_pins -quiet $library/stint_fde/*] {
    dict set view_pins [get_name $pin] [get_property $pin direction]
  }
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $view_pins $name]} {
      lappend missing $name
    } elseif {[dict get $view_pins $name] ne [get_property $port direction]} {
      fail "[file tail $liberty]: $name is [dict get $view_pins $name], the netlist's port [get_property $port direction]"
    }
  }
  if {[llength $missing]} {
    fail "[file tail $liberty]: [llength $missing] ports missing, such as [lrange $missing 0 4]"
  }
  set extra {}
  foreach name [dict keys $view_pins] {
    if {![llength [get_ports -quiet $name]] && ![llength [get_ports -quiet "${name}\[*\]"]]} {
      lappend extra $name
    }
  }
  if {[llength $extra]} {
    fail "[file tail $liberty]: pins [lrange $extra 0 4] are no ports of the netlist"
  }
  puts "[file tail $liberty]: pins match the [llength [get_ports *]] ports of the netlist"
}

puts [expr {[llength $failures] ? "[llength $failures] failures" : "no failure"}]
puts done
