# ==============================================================================
#  eco_scan.tcl  ECO pass: scan mode, hold at the fast corner
# ==============================================================================

set eco_mode   scan
set eco_corner $::env(HOLD_CORNER)
set eco_repair hold
source flow/eco.tcl
