# ==============================================================================
#  clock_trim.tcl  Delay taken out of branches that are late on extracted wires
# ==============================================================================

# The clock tree stage pads the branches on placement estimates, with clock
# buffers ahead of each branch gate, and extraction puts a padded branch
# anywhere in a band of about 0.4 ns around its estimate. A branch that
# comes out later than the balance limit keeps its lateness unless delay
# comes out of it, since a buffer can only add delay. The buffers ahead of a
# late branch's gate are therefore taken out from the gate's end, fewest
# first, until the branch's latest register is within the limit on the
# arrivals of the extracted wires.

# the clock buffers that stand alone ahead of a branch input, from the
# input's end: each drives only the next one or the input
proc delay_chain {input} {
  regexp {^(.*)/([^/]+)$} $input -> inst_name pin_name
  set iterm [[$::block findInst $inst_name] findITerm $pin_name]
  set chain {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^clock_(delay|balance)_[0-9]+$} [$inst getName]]} break
    set loads 0
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || [llength [$net getBTerms]]} break
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

proc pin_arrival_max {name} {
  set time [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $time]} {
    error "no clock arrival at $name"
  }
  return $time
}

# Each functional branch later than the target loses the buffers nearest its
# input until its latest register, less the arrival that they added, is
# within the target; a branch whose whole chain is not enough loses all of
# it. The figure that a branch loses is read on the present wires, from the
# input of the first buffer kept out to the branch input. Returns the
# latencies with the trimmed branches' figures lowered by that much, and
# writes one line for each trimmed branch to the report channel.
proc trim_branches {latencies target report} {
  set pin [pin_arrival_ns]
  set result {}
  foreach entry $latencies {
    lassign $entry input latency
    if {[string match *hclk_mux* $input] || $latency <= $target} {
      lappend result $entry
      continue
    }
    set chain [delay_chain $input]
    if {![llength $chain]} {
      puts $report [format "trim    %-46s %6.3f ns from the pin, no buffer ahead of it" $input [expr {$latency - $pin}]]
      lappend result $entry
      continue
    }
    set input_arrival [pin_arrival_max $input]
    set taken 0
    set saved 0.0
    foreach inst $chain {
      incr taken
      set saved [expr {$input_arrival - [pin_arrival_max [$inst getName]/A]}]
      if {$latency - $saved <= $target} break
    }
    set kept_net [[[lindex $chain [expr {$taken - 1}]] findITerm A] getNet]
    regexp {^(.*)/([^/]+)$} $input -> inst_name pin_name
    set iterm [[$::block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    foreach inst [lrange $chain 0 [expr {$taken - 1}]] {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && $output ne $kept_net} {
        odb::dbNet_destroy $output
      }
    }
    $iterm connect $kept_net
    set after [expr {$latency - $saved}]
    puts $report [format "trim    %-46s %6.3f to %6.3f ns from the pin, %d of %d buffers out" \
                    $input [expr {$latency - $pin}] [expr {$after - $pin}] $taken [llength $chain]]
    lappend result [list $input $after]
  }
  return $result
}

# functional branches whose latest register is later than the target
proc late_branches {latencies target} {
  set late 0
  foreach entry $latencies {
    lassign $entry input latency
    if {![string match *hclk_mux* $input] && $latency > $target} {
      incr late
    }
  }
  return $late
}
