# ==============================================================================
#  macros.tcl  SRAM row across the middle of the strip
# ==============================================================================

source flow/stage.tcl

# ------------------------------------------------------------------------------
#  Row
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the macros by position, each the u_macro of its wrapper
set macros {}
set tallest 0
foreach position $::env(MACRO_ORDER) {
  set inst [$block findInst $position.u_macro]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "no macro at $position.u_macro"
  }
  lappend macros $inst
  set tallest [expr {max($tallest, [[$inst getMaster] getHeight])}]
}

# Bottom edges on one placement row, the tallest macro centred in the core.
set row_y [expr {[$core yMin] + $row_height * round(([$core dy] - $tallest) / 2.0 / $row_height)}]

# Place from the east end, flush with the core edge, so that no short row is
# left beside the last macro. The SRAM pins are not on the routing tracks in
# any position, so the macros are placed exactly rather than snapped.
set east [$core xMax]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
foreach inst [lreverse $macros] orient [lreverse $::env(MACRO_ORIENT)] {
  set width [[$inst getMaster] getWidth]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {double($east - $width) / $dbu}] [expr {double($row_y) / $dbu}]]
  set east [expr {[[$inst getBBox] xMin] - $channel}]
}

# ------------------------------------------------------------------------------
#  Channels
# ------------------------------------------------------------------------------

# Soft blockages keep the placer's logic out of the channels, whose mouths
# would otherwise overflow in global routing. A channel ends at the top of the
# lower of its two macros.
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  set top [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
  set blockage [odb::dbBlockage_create $block \
                  [[$west getBBox] xMax] $row_y [[$east getBBox] xMin] $top]
  $blockage setSoft
}

check_macros

save_stage
