# ==============================================================================
#  eco_setup.tcl  ECO pass: func mode, setup at the slow corner
# ==============================================================================

set eco_mode   func
set eco_corner $::env(TIMING_CORNER)
set eco_repair setup
source flow/eco.tcl
