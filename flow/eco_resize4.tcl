# ==============================================================================
#  eco_resize4.tcl  ECO pass: setup at the slow corner by sizing, last
# ==============================================================================

# The repeaters of flow/eco_resize3.tcl are timed on estimates in their own
# pass, with no wire on their new nets: on run r28 that pass ended with no
# pin over slew or load but setup at ss at -0.064 ns once extracted (from
# -0.010 ns). This pass sizes again on the extraction of that routing, as
# the first sizing pass does.
source flow/eco_resize.tcl
