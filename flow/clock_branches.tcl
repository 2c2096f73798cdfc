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

proc branch_means {branches hclk_mux} {
  set means {}
  foreach branch $branches {
    lassign $branch input flops
    set mean [mean_arrival $flops]
    if {[string match *hclk_mux* $input]} {
      # In scan mode the hclk flops see the test input's arrival in place of
      # the hclk input's, through the same mux and tree.
      set hclk_input [get_pins [$hclk_mux getName]/A0]
      set mean [expr {$mean - [get_property $hclk_input arrival_max_rise] + [get_property [get_pins $input] arrival_max_rise]}]
    }
    lappend means [list $input $mean]
  }
  return $means
}

# The hclk branch counts in scan mode only, so it does not set the target.
proc balance_target {means} {
  set functional [lsearch -all -inline -not -glob $means *hclk_mux*]
  return [tcl::mathfunc::max {*}[lmap entry $functional {lindex $entry 1}]]
}

proc report_branches {means} {
  foreach entry [lrange [lsort -real -decreasing -index 1 $means] 0 9] {
    puts [format "slow branch %-50s %6.3f ns" {*}$entry]
  }
  set sorted [lsort -real [lmap entry $means {lindex $entry 1}]]
  puts [format "branch means: %.3f to %.3f ns, median %.3f ns" \
          [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

# One cell ahead of every branch whose deficit exceeds a cell's delay by a
# sixth, since a cell's delay in place runs above its nominal one. With
# chain set, a chain of cells makes up the whole deficit at once.
proc balance_round {means target prefix {chain 0}} {
  set inserted 0
  foreach entry $means {
    lassign $entry input mean
    set deficit [expr {$target - $mean}]
    while 1 {
      foreach {cell delay} $::env(CLOCK_DELAY_CELLS) {
        if {$deficit >= 1.15 * $delay} break
      }
      if {$deficit < 1.15 * $delay} break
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
