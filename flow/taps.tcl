# ==============================================================================
#  taps.tcl  Rows around the macros and well taps
# ==============================================================================

source flow/stage.tcl

# Rows inside a macro's halo are cut, and pieces shorter than 14 um dropped.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 14

# The rows left between two macros are removed as well. The soft blockages
# over the channels bind only the global placer, and legalization would
# otherwise fill these rows again.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set macros [lsort -integer -index 0 $macros]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    if {[$box xMin] >= [lindex $west 1] && [$box xMax] <= [lindex $east 0]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 14

save_stage
