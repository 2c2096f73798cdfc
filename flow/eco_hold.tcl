# ==============================================================================
#  eco_hold.tcl  ECO pass: func mode, hold at the fast corner
# ==============================================================================

set eco_mode   func
set eco_corner $::env(HOLD_CORNER)
set eco_repair hold
source flow/eco.tcl
