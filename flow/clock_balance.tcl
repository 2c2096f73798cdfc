# ==============================================================================
#  clock_balance.tcl  ECO pass: clock branches balanced on extracted wires
# ==============================================================================

set eco_mode   func
set eco_corner $::env(TIMING_CORNER)
set eco_repair clock
source flow/eco.tcl
