# ==============================================================================
#  clock_trim.tcl  ECO pass: delay taken out of late clock branches
# ==============================================================================

# Taps and branches whose latest register is later than CLOCK_BALANCE_LIMIT
# from the pin on extracted wires lose padding and clock buffers
# (flow/trim_branches.tcl). The pass routes and extracts the block again, so
# that the balance pass after it times every branch on the wires of the
# trimmed tree rather than on figures less what was taken out.
set eco_mode   func
set eco_corner $::env(TIMING_CORNER)
set eco_repair trim
source flow/eco.tcl
