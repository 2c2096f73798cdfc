# ==============================================================================
#  sram_buffers.tcl  Buffers at SRAM outputs that drive long routes
# ==============================================================================

# An SRAM output is characterised only up to its max_capacitance, and the
# route and its antenna diodes can add several times the load that placement
# estimates. Each output whose estimated load passes half of its limit
# therefore gets a buffer against the pin, which takes the route. The
# buffers are kept from later repair, whose unbuffering could take them off
# the SRAM read paths and hand the routes back to the macros.
source flow/sram_buffer.tcl
set sram_load_share  0.5

set sram_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name [[$iterm getMTerm] getName]
    set sta_net [get_nets -of_objects [get_pins [$inst getName]/$pin_name]]
    set limit [sram_max_capacitance $macro [regsub {\[\d+\]$} $pin_name {}]]
    set load [$sta_net capacitance [sta::cmd_scene] max]
    if {$load < $sram_load_share * $limit} continue

    lappend sram_buffers [sram_output_buffer $iterm $sta_net]
  }
}

# supplies first, since global_connect skips a cell that is kept
global_connect
foreach buffer $sram_buffers {
  $buffer setDoNotTouch 1
}
puts "sram_buffers: [llength $sram_buffers] SRAM outputs buffered"
