# ==============================================================================
#  antenna.tcl  Antenna repair on the routed block
# ==============================================================================

source flow/stage.tcl
source flow/reroute.tcl
set reroute_tag antenna

set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]

# The trunk was routed to its double-spacing rule. Rerouting other nets
# beside it, the router held the trunk's wires to that rule as well and left
# over a thousand spacing markers that it could not mend, so the rule is
# dropped before any further routing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

source flow/antenna_rounds.tcl

# ------------------------------------------------------------------------------
#  Repair rounds
# ------------------------------------------------------------------------------

# Fill goes back in the final stage, since cells placed among routed wires
# here left pins without an access point (DRT-1231).
remove_fillers

antenna_rounds $stage "" $::env(ANTENNA_ROUNDS)

check_antennas -report_file $build/reports/$stage.rpt
check_placement -verbose
check_supplies 1
save_stage
