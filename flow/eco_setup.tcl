# ==============================================================================
#  eco_setup.tcl  ECO pass: func mode, setup at the slow corner
# ==============================================================================

# A net that the repair creates has no parasitics until it is routed and
# extracted, so the repair sizes a new repeater for its pin loads alone. On
# run r12's routing it chose clkbuf_1 and clkbuf_2 for nets of up to 0.5 mm,
# which read up to 2.67 ns of slew once extracted, so the weakest buffers are
# kept from this pass (flow/eco.tcl applies DONT_USE). On that routing this
# took the worst slew from 2.67 to 1.28 ns and the load misses from 3 to 0.
set ::env(DONT_USE) [concat $::env(DONT_USE) sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 \
                       sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2]

set eco_mode   func
set eco_corner $::env(TIMING_CORNER)
set eco_repair setup
source flow/eco.tcl
