# ==============================================================================
#  eco_resize3.tcl  ECO pass: setup at the slow corner by sizing, a third time
# ==============================================================================

# On run r28 the two sizing passes took setup at ss from -0.299 to -0.125 and
# -0.010 ns and the pins over slew from 127 to 43 and 9, each on the
# extraction of the routing before it; a third pass sizes up what the second
# one's routing leaves.
source flow/eco_resize.tcl
