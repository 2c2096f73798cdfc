# ==============================================================================
#  sram_buffers.tcl  Buffers at SRAM outputs that drive long routes
# ==============================================================================

# An SRAM output is characterised only up to its max_capacitance, and the
# route and its antenna diodes can add several times the load that placement
# estimates. Each output whose estimated load passes half of its limit
# therefore gets a buffer against the pin, which takes the route. The
# buffers are kept from later repair, whose unbuffering could take them off
# the SRAM read paths and hand the routes back to the macros.
set sram_buffer_cell sky130_fd_sc_hd__buf_4
set sram_load_share  0.5

proc sram_max_capacitance {macro bus} {
  # the view gives pF, the timer farads
  set file [open $::env(FLOW_VIEWS)/$macro.lib]
  set text [read $file]
  close $file
  set start [string first "bus($bus)" $text]
  if {$start < 0 || ![regexp -start $start {max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
    error "$macro.lib gives $bus no max_capacitance"
  }
  return [expr {$limit * 1e-12}]
}

set sram_buffer_height [[[ord::get_db] findMaster $sram_buffer_cell] getHeight]
set sram_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [[$inst getMaster] getName]
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name [[$iterm getMTerm] getName]
    set sta_net [get_nets -of_objects [get_pins [$inst getName]/$pin_name]]
    set limit [sram_max_capacitance $macro [regsub {\[\d+\]$} $pin_name {}]]
    set load [$sta_net capacitance [sta::cmd_scene] max]
    if {$load < $sram_load_share * $limit} continue

    # against the pin, outside the halo on the pin's edge
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set clearance [expr {round(($::env(MACRO_HALO) + 1) * $dbu)}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - $clearance - $sram_buffer_height}]
    } else {
      set y [expr {[$macro_box yMax] + $clearance}]
    }
    # insert_buffer appends a number to both names
    set name [string map {. _ [ _ ] {}} [$inst getName]_$pin_name]
    set buffer [insert_buffer -buffer_cell $sram_buffer_cell -net $sta_net \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name ${name}_buffer -net_name $name]
    lappend sram_buffers [sta::sta_to_db_inst $buffer]
  }
}

# supplies first, since global_connect skips a cell that is kept
global_connect
foreach buffer $sram_buffers {
  $buffer setDoNotTouch 1
}
puts "sram_buffers: [llength $sram_buffers] SRAM outputs buffered"
