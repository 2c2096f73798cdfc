# ==============================================================================
#  eco_resize5.tcl  ECO pass: setup at the slow corner by sizing, to a wider
#                   margin
# ==============================================================================

# The sizing pass times its own moves on the wires it read, and a move
# shifts its neighbours' loads and the routes around it: on run r28 the
# fourth sizing pass swapped pins on two cells for +0.015 ns at ss, and the
# extraction of its result read -0.009 ns on the same path
# (u_sequencer.u_feeder.lookup_index[2] to tap_value[20]). This pass sizes
# to a margin of 50 ps, so that what the extraction takes back leaves the
# path met.
set ::env(ECO_SETUP_MARGIN) 0.05
source flow/eco_resize.tcl
