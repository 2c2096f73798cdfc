# ==============================================================================
#  clock_branches.tcl  Branch latencies and their balance
# ==============================================================================

# A branch is a gate's clock input with the registers and macros below it.
# The hclk mux's test input counts as a branch in scan mode only.

proc flops_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *clkbuf* [$master getName]] || [string match *clkinv* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_below [$output getNet]]
        }
      }
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# every branch gate of the tree and the hclk mux, as {input flops}
proc find_branches {hclk_mux} {
  set branches {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set flops [flops_below $output]
    if {[llength $flops]} {
      lappend branches [list [$inst getName]/CLK $flops]
    }
  }
  lappend branches [list [$hclk_mux getName]/A1 [flops_below [[$hclk_mux findITerm X] getNet]]]
  return $branches
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# Each branch as {input latency}, the latency being the mean or the latest
# arrival of its registers and macro pins.
proc branch_latencies {branches hclk_mux {kind latest}} {
  set latencies {}
  foreach branch $branches {
    lassign $branch input flops
    set latency [expr {$kind eq "mean" ? [mean_arrival $flops] : [latest_arrival $flops]}]
    if {[string match *hclk_mux* $input]} {
      # In scan mode the hclk flops see the test input's arrival in place of
      # the hclk input's, through the same mux and tree.
      set hclk_input [get_pins [$hclk_mux getName]/A0]
      set latency [expr {$latency - [get_property $hclk_input arrival_max_rise] + [get_property [get_pins $input] arrival_max_rise]}]
    }
    lappend latencies [list $input $latency]
  }
  return $latencies
}

# clk_smp at the block pin, after the driving cell of the constraints: the
# latest arrival at the cells on the port's net, which stand beside the pin
proc pin_arrival_ns {} {
  set net [[[ord::get_db_block] findBTerm clk_smp] getNet]
  set arrival ""
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && ($arrival eq "" || $time > $arrival)} {
      set arrival $time
    }
  }
  if {$arrival eq ""} {
    error "no clock arrival at the cells on clk_smp"
  }
  return $arrival
}

# The latest functional branch sets the target, held to the limit (ns from
# the clk_smp pin). The hclk branch counts in scan mode only, so it does not
# set the target.
proc balance_target {latencies {limit ""}} {
  set functional [lsearch -all -inline -not -glob $latencies *hclk_mux*]
  set target [tcl::mathfunc::max {*}[lmap entry $functional {lindex $entry 1}]]
  if {$limit ne ""} {
    set target [expr {min($target, $limit + [pin_arrival_ns])}]
  }
  return $target
}

proc report_branches {latencies} {
  set pin [pin_arrival_ns]
  foreach entry [lrange [lsort -real -decreasing -index 1 $latencies] 0 9] {
    lassign $entry input latency
    puts [format "slow branch %-50s %6.3f ns from the pin" $input [expr {$latency - $pin}]]
  }
  set sorted [lsort -real [lmap entry $latencies {lindex $entry 1}]]
  puts [format "latest registers of the branches: %.3f to %.3f ns from the pin, median %.3f ns" \
          [expr {[lindex $sorted 0] - $pin}] [expr {[lindex $sorted end] - $pin}] \
          [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] - $pin}]]
}

# One cell ahead of every branch whose deficit exceeds a cell's delay by the
# given factor, since a cell's delay in place runs above its nominal one.
# With chain set, a chain of cells makes up the whole deficit at once.
proc balance_round {latencies target prefix cells {chain 0} {factor 1.15}} {
  set inserted 0
  foreach entry $latencies {
    lassign $entry input latency
    set deficit [expr {$target - $latency}]
    while 1 {
      foreach {cell delay} $cells {
        if {$deficit >= $factor * $delay} break
      }
      if {$deficit < $factor * $delay} break
      set index 0
      while {[$::block findInst ${prefix}_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $cell -load_pins [list [get_pins $input]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
      incr inserted
      set deficit [expr {$deficit - $delay}]
      if {!$chain} break
    }
  }
  return $inserted
}
