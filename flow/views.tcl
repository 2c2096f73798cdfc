# ==============================================================================
#  views.tcl  Parasitics and timing view of one corner
# ==============================================================================

# The view is timed without the port drivers, which write_timing_model would
# otherwise count into every arc, so that the top does not count its own
# drivers twice.
set corner $::env(TIMING_CORNER)
file mkdir $::env(FLOW_BUILD)/handoff
set source [open $::env(FLOW_SDC)]
set view_sdc $::env(FLOW_BUILD)/handoff/view_$corner.sdc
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

# Each corner is written in a session of its own: with several corners loaded
# the fast view takes the slow clock-to-output delays.
set extraction [dict get {ss max ff min tt nom} [string range $corner 0 1]]
source flow/extraction.tcl
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extraction.calibre
write_spef $build/handoff/stint_fde_$corner.spef
read_spef $build/handoff/stint_fde_$corner.spef

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name stint_fde_$corner $build/handoff/stint_fde_$corner.lib
file delete $view_sdc
