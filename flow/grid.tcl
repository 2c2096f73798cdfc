# ==============================================================================
#  grid.tcl  Power grid of the strip and the SRAMs
# ==============================================================================

source flow/stage.tcl

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

# Supply enters where the chip grid meets the block: met5 strap ends on the
# west and east edges, met4 strap ends on the north and south edges.
define_pdn_grid -name core -voltage_domains Core -pins {met4 met5}

# met1 rails
add_pdn_stripe -grid core -layer met1 -width $::env(GRID_RAIL_WIDTH) -followpins

# met4 straps between and beside the macros
add_pdn_stripe -grid core -layer met4 -width $::env(GRID_STRAP_WIDTH) \
  -pitch $::env(GRID_MET4_PITCH) -offset [expr {$::env(GRID_MET4_PITCH) / 2}] -extend_to_boundary

# met5 straps over the whole core
add_pdn_stripe -grid core -layer met5 -width $::env(GRID_STRAP_WIDTH) \
  -pitch $::env(GRID_MET5_PITCH) -offset [expr {$::env(GRID_MET5_PITCH) / 2}] -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
#  SRAM rings
# ------------------------------------------------------------------------------

# The met5 straps cross each macro and join its met4 ring.
define_pdn_grid -name sram -macro -cells [list {*}$::env(FLOW_MACROS)] \
  -voltage_domains Core -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_supplies

save_stage
