# ==============================================================================
#  pin_arrival.tcl  Clock arrival at a block pin and the pin's load
# ==============================================================================

# The constraints put a driving cell on every input, standing for the chip's
# clock driver outside the block. OpenSTA adds its delay on the arc from the
# port to the cells on the port's net, so the pin's own arrival is read at
# the inputs of those cells, which stand beside the pin. Insertion delay
# counts from there, at the same corner and derate as the registers.
proc port_loads {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }
  set pins [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
  if {![llength $pins]} {
    error "no cell on port $port"
  }
  return $pins
}

# the clock created on a port
proc port_clock {port} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return $clock
      }
    }
  }
  error "no clock on port $port"
}

# side max or min, edge rise or fall; in ns from that edge of the port's
# clock
proc pin_arrival {port side edge} {
  set edge_time [expr {[[port_clock $port] time $edge] * 1e9}]
  set times {}
  foreach pin [port_loads $port] {
    set time [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times [expr {$time - $edge_time}]
    }
  }
  if {![llength $times]} {
    error "no clock arrival at the cells on port $port"
  }
  if {$side eq "max"} {
    return [tcl::mathfunc::max {*}$times]
  }
  return [tcl::mathfunc::min {*}$times]
}

# pin and wire capacitance of the port's net, in pF, as report_net gives them
proc pin_load {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  sta::redirect_string_begin
  report_net -digits 5 [[$bterm getNet] getName]
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> pins -> pins_max]
      || ![regexp {Wire capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> wire -> wire_max]} {
    error "report_net of port $port gave no capacitance:\n$text"
  }
  if {$pins_max ne ""} {
    set pins $pins_max
  }
  if {$wire_max ne ""} {
    set wire $wire_max
  }
  return [list $pins $wire]
}
