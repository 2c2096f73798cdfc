# ==============================================================================
#  floorplan.tcl  Core outline of the strip
# ==============================================================================

source flow/stage.tcl

check_constraints

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

# cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed at the size that the first flat synthesis gave at the
# starting utilization, so that a new netlist does not move the die. The
# utilization that it starts at is reported against the target.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite unithd] ne "NULL"} {
    set site [$lib findSite unithd]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_width [expr {$site_width * round($::env(CORE_WIDTH) / $site_width)}]
set core_height [expr {$row_height * round($::env(CORE_HEIGHT) / $row_height)}]
set margin_x [expr {$site_width * round($::env(CORE_MARGIN) / $site_width)}]
set margin_y [expr {$row_height * round($::env(CORE_MARGIN) / $row_height)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%% (target %s%%)" \
        $cell_area $macro_area $core_width $core_height $utilization $::env(CORE_UTILIZATION)]

initialize_floorplan -site unithd \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# starting areas, kept for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block synth_macro_area_um2 $macro_area

# ------------------------------------------------------------------------------
#  Ties
# ------------------------------------------------------------------------------

# one tie cell per load, so that no constant net crosses the strip
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

save_stage
