# ==============================================================================
#  sram_buffer.tcl  A buffer against an SRAM output pin
# ==============================================================================

# Used by the repair stage (flow/sram_buffers.tcl) and by the ECO setup pass
# (flow/eco.tcl), after flow/stage.tcl.
set sram_buffer_cell sky130_fd_sc_hd__buf_4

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

# Puts a buffer against the pin of ITERM, an SRAM output on the timer's net
# STA_NET, outside the halo on the pin's edge, which then drives every load of
# the net, and returns the buffer.
proc sram_output_buffer {iterm sta_net} {
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set macro_box [$inst getBBox]
  set dbu $::dbu
  set height [[[ord::get_db] findMaster $::sram_buffer_cell] getHeight]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set clearance [expr {round(($::env(MACRO_HALO) + 1) * $dbu)}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - $clearance - $height}]
  } else {
    set y [expr {[$macro_box yMax] + $clearance}]
  }
  # insert_buffer appends a number to both names
  set name [string map {. _ [ _ ] {}} [$inst getName]_$pin_name]
  set buffer [insert_buffer -buffer_cell $::sram_buffer_cell -net $sta_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${name}_buffer -net_name $name]
  return [sta::sta_to_db_inst $buffer]
}
