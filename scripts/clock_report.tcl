# ==============================================================================
#  clock_report.tcl  Insertion delay and skew of the clock tree
# ==============================================================================

# Run in openroad from the repository root with
#   CLOCK_DB      the database
#   CLOCK_MODE    func or scan
#   CLOCK_CORNER  the Liberty corner, such as ss_100C_1v60
#   CLOCK_SPEF    extracted parasitics of that corner, or empty for placement
#                 estimates
#   CLOCK_REPORT  the report to write
#   CLOCK_VIEWS   the folder of the SRAM Liberty copies (build/flow/views if
#                 unset)
# The script stops with an error where a limit is missed or nothing is found.

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# ------------------------------------------------------------------------------
#  Limits
# ------------------------------------------------------------------------------

# Stint-FDE specification, section 16.3: insertion from the block pin for
# the functional clocks, and skew within every domain and across each crossing
set insertion_limit [dict create clk_smp 3.5 clk_eq 4.0 clk_blk 4.0]
set skew_limit 0.6
set crossing_pairs {{clk_smp clk_eq} {clk_smp clk_blk} {clk_eq clk_blk}}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib/sky130_fd_sc_hd__$corner.lib
set views build/flow/views
if {[info exists ::env(CLOCK_VIEWS)]} {
  set views $::env(CLOCK_VIEWS)
}
foreach view [glob $views/*.lib] {
  read_liberty $view
}
read_db $::env(CLOCK_DB)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source flow/tree_rc.tcl
  estimate_parasitics -placement
}
source scripts/pin_arrival.tcl

# ------------------------------------------------------------------------------
#  Latency of every flop
# ------------------------------------------------------------------------------

# The latency of a register is the arrival of its active clock edge, late and
# early, less the arrival at the block pin of its clock's source at the same
# corner and derate. hclk comes from its own pin, every other clock from
# clk_smp. Macros and the clock gates are no flops and are left out.
sta::worst_slack_cmd max
set pin_times [dict create]
proc pin_time {clock side} {
  set port [expr {$clock eq "hclk" ? "hclk" : "clk_smp"}]
  if {![dict exists $::pin_times $port $side]} {
    dict set ::pin_times $port $side [expr {[pin_arrival $port $side rise] * 1e-9}]
  }
  return [dict get $::pin_times $port $side]
}
set latencies [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set master [[ord::get_db] findMaster [[$inst cell] name]]
  if {$master ne "NULL" && [$master isBlock]} continue
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise] - [pin_time $clock $side]}]
      dict set latencies $clock [get_full_name $pin] $side $time
    }
    $paths finish
  }
}
if {[dict size $latencies] == 0} {
  error "no flop has a propagated clock: is the tree built?"
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set failures {}
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock tree of [file tail $::env(CLOCK_DB)], mode $mode, corner $corner, [expr {$::env(CLOCK_SPEF) eq "" ? "placement estimates" : "extracted parasitics"}]"
puts $report "latencies from the block pin: the arrival at the pin, after the driving cell of the constraints, is subtracted"
puts $report ""
puts $report [format "%-10s %9s %9s %9s %9s" pin late_ns early_ns pins_pF wire_pF]
dict for {port times} $pin_times {
  lassign [pin_load $port] pins wire
  puts $report [format "%-10s %9.3f %9.3f %9.4f %9.4f" $port [expr {[dict get $times max] * 1e9}] \
    [expr {[dict get $times min] * 1e9}] $pins $wire]
}
puts $report ""
puts $report [format "%-10s %7s %9s %9s %9s %9s %7s %7s" clock flops early_min late_max mean skew ins_lim skew_lim]
set summary [dict create]
dict for {clock pins} $latencies {
  set late {}
  set early {}
  dict for {pin times} $pins {
    lappend late [dict get $times max]
    lappend early [dict get $times min]
  }
  set late_max [tcl::mathfunc::max {*}$late]
  set late_min [tcl::mathfunc::min {*}$late]
  set mean [expr {[::tcl::mathop::+ {*}$late] / [llength $late]}]
  set skew [expr {$late_max - $late_min}]
  dict set summary $clock [list $late_min $late_max]
  set limit [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : "-"}]
  puts $report [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f %7s %7.2f" $clock [llength $late] \
    [expr {[tcl::mathfunc::min {*}$early] * 1e9}] [expr {$late_max * 1e9}] [expr {$mean * 1e9}] [expr {$skew * 1e9}] $limit $skew_limit]
  if {$limit ne "-" && $late_max * 1e9 > $limit} {
    lappend failures "$clock insertion [format %.3f [expr {$late_max * 1e9}]] ns over $limit ns"
  }
  if {$skew * 1e9 > $skew_limit} {
    lappend failures "$clock skew [format %.3f [expr {$skew * 1e9}]] ns over $skew_limit ns"
  }
}

# ------------------------------------------------------------------------------
#  Trunk and local parts
# ------------------------------------------------------------------------------

# The trunk part of a register's latency is the late arrival at the output
# of the tap that feeds it, and the local part the rest: balance buffers,
# gate, leaf and wires. Registers behind no tap (the hclk tree) are left out
# of this table.
proc tap_output {inst} {
  for {set level 0} {$level < 16} {incr level} {
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
      return ""
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

puts $report ""
puts $report [format "%-10s %7s %9s %9s %9s %9s %9s %9s" clock tapped trunk_min trunk_max local_min local_max \
  "late:trunk" "late:local"]
set block [ord::get_db_block]
set gate_arrival [dict create]
set tap_parts [dict create]
dict for {clock pins} $latencies {
  set trunk {}
  set local {}
  set latest -1
  dict for {pin times} $pins {
    # The database holds bus bits of register names escaped.
    set name [regsub {/[^/]+$} $pin {}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "no instance $name in the database"
    }
    set gate [tap_output $inst]
    if {$gate eq ""} continue
    if {![dict exists $gate_arrival $clock $gate]} {
      set arrival ""
      set vertex [lindex [[get_pins $gate] vertices] 0]
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> tap_clock]} {
          set arrival [expr {[$path arrival] - [[sta::find_clock $tap_clock] time rise] - [pin_time $tap_clock max]}]
        }
      }
      $paths finish
      dict set gate_arrival $clock $gate $arrival
    }
    set arrival [dict get $gate_arrival $clock $gate]
    if {$arrival eq ""} continue
    set late [dict get $times max]
    lappend trunk $arrival
    lappend local [expr {$late - $arrival}]
    regexp {^clock_tap_[a-z]+_[0-9]+} $gate tap
    dict lappend tap_parts $tap [list $arrival $late]
    if {$late > $latest} {
      set latest $late
      set latest_split [list $arrival [expr {$late - $arrival}]]
    }
  }
  if {![llength $trunk]} continue
  puts $report [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $clock [llength $trunk] \
    [expr {[tcl::mathfunc::min {*}$trunk] * 1e9}] [expr {[tcl::mathfunc::max {*}$trunk] * 1e9}] \
    [expr {[tcl::mathfunc::min {*}$local] * 1e9}] [expr {[tcl::mathfunc::max {*}$local] * 1e9}] \
    [expr {[lindex $latest_split 0] * 1e9}] [expr {[lindex $latest_split 1] * 1e9}]]
}

# the same parts for each tap, its extra drivers included, over all clocks
puts $report ""
puts $report [format "%-18s %9s %9s %9s %9s %9s %9s %9s" tap registers trunk_min trunk_max late_min late_max \
  local_min local_max]
foreach tap [lsort -dictionary [dict keys $tap_parts]] {
  set trunk [lmap entry [dict get $tap_parts $tap] {lindex $entry 0}]
  set late [lmap entry [dict get $tap_parts $tap] {lindex $entry 1}]
  set local [lmap entry [dict get $tap_parts $tap] {expr {[lindex $entry 1] - [lindex $entry 0]}}]
  puts $report [format "%-18s %9d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $tap [llength $late] \
    [expr {[tcl::mathfunc::min {*}$trunk] * 1e9}] [expr {[tcl::mathfunc::max {*}$trunk] * 1e9}] \
    [expr {[tcl::mathfunc::min {*}$late] * 1e9}] [expr {[tcl::mathfunc::max {*}$late] * 1e9}] \
    [expr {[tcl::mathfunc::min {*}$local] * 1e9}] [expr {[tcl::mathfunc::max {*}$local] * 1e9}]]
}

# Across a crossing the skew is the widest spread of late latencies over the
# registers of both clocks that the crossing's paths join.
puts $report ""
puts $report [format "%-20s %7s %9s %9s %9s" crossing paths launch capture skew]
foreach pair $crossing_pairs {
  foreach {from to} [list {*}$pair [lindex $pair 1] [lindex $pair 0]] {
    if {![dict exists $latencies $from] || ![dict exists $latencies $to]} continue
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst 0.0
    set worst_launch 0.0
    set worst_capture 0.0
    foreach path $paths {
      regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] /CLK start_clock
      regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] /CLK end_clock
      if {![dict exists $latencies $from $start_clock] || ![dict exists $latencies $to $end_clock]} continue
      set launch [dict get $latencies $from $start_clock max]
      set capture [dict get $latencies $to $end_clock max]
      if {abs($launch - $capture) > abs($worst)} {
        set worst [expr {$launch - $capture}]
        set worst_launch $launch
        set worst_capture $capture
      }
    }
    puts $report [format "%-20s %7d %9.3f %9.3f %9.3f" "$from>$to" [llength $paths] \
      [expr {$worst_launch * 1e9}] [expr {$worst_capture * 1e9}] [expr {$worst * 1e9}]]
    if {abs($worst) * 1e9 > $skew_limit} {
      lappend failures "crossing $from to $to skew [format %.3f [expr {$worst * 1e9}]] ns over $skew_limit ns"
    }
  }
}

puts $report ""
if {[llength $failures]} {
  puts $report "FAIL"
  foreach failure $failures {
    puts $report "  $failure"
  }
} else {
  puts $report "PASS"
}
close $report
puts [read [open $::env(CLOCK_REPORT)]]
if {[llength $failures]} {
  exit 1
}
