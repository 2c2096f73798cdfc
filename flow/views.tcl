# ==============================================================================
#  views.tcl  Timing view of one mode and corner
# ==============================================================================

# The view is timed without the port drivers, which write_timing_model would
# otherwise count into every arc, so that the top does not count its own
# drivers twice.
set mode $::env(VIEW_MODE)
set corner $::env(TIMING_CORNER)
file mkdir $::env(FLOW_BUILD)/handoff
set source [open constraints/$mode.sdc]
set view_sdc $::env(FLOW_BUILD)/handoff/view_${mode}_$corner.sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::env(FLOW_SDC) $view_sdc

source flow/stage.tcl

# Each view is written in a session of its own: with several corners loaded
# the fast view takes the slow clock-to-output delays.
read_spef $build/handoff/stint_fde_$corner.spef

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set liberty $build/handoff/stint_fde_${mode}_$corner.lib
write_timing_model -library_name stint_fde_${mode}_$corner $liberty
file delete $view_sdc

# write_timing_model gives the supply pins as plain inputs. They become
# supply pins of the corner's voltage, as in the cell libraries.
set stream [open $liberty]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "$liberty: no nom_voltage"
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {![regsub $pattern $text "pg_pin(\"$name\") {\n      voltage_name : \"$name\";\n      pg_type : $type;\n    }" text]} {
    error "$liberty: no supply pin $name"
  }
}
set stream [open $liberty w]
puts -nonewline $stream $text
close $stream
