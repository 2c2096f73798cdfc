# ==============================================================================
#  crossing_skew.tcl  Clock skew across the divided-clock crossings
# ==============================================================================

# Run in openroad from the repository root with
#   CROSSING_DB      the database
#   CROSSING_MODE    func or scan
#   CROSSING_CORNER  the Liberty corner, such as ss_100C_1v60
#   CROSSING_SPEF    extracted parasitics of that corner
#   CROSSING_REPORT  the report to write
#   FLOW_VIEWS       the folder of the SRAM Liberty copies
# Load one corner only: with several, a generated clock's latency mixes them.

set mode   $::env(CROSSING_MODE)
set corner $::env(CROSSING_CORNER)

# ------------------------------------------------------------------------------
#  Limits
# ------------------------------------------------------------------------------

# Stint-FDE specification, section 16.3: skew between the flops that a path
# between clk_smp, clk_eq and clk_blk joins
set skew_limit 0.6
set branches {clk_smp clk_eq clk_blk}

# clk_blk reaches clk_eq only through the weight SRAM, so that direction has
# no path between flops. Every other direction must have paths.
set expected {clk_smp>clk_eq clk_smp>clk_blk clk_eq>clk_smp clk_eq>clk_blk clk_blk>clk_smp}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

foreach name {CROSSING_DB CROSSING_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib/sky130_fd_sc_hd__$corner.lib
set views [glob -nocomplain $::env(FLOW_VIEWS)/*.lib]
if {[llength $views] == 0} {
  error "no SRAM Liberty views in $::env(FLOW_VIEWS)"
}
foreach view $views {
  read_liberty $view
}
read_db $::env(CROSSING_DB)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# In scan mode clk_scan reaches every register. Each branch behind the
# divided clocks' gates, and the hclk branch, gets a clock of its own that
# repeats clk_scan's edges, so that the crossings can be told apart. This
# changes no arrival.
if {$mode eq "scan"} {
  create_generated_clock -name clk_eq -source [get_ports clk_smp] -divide_by 1 \
      [get_pins {u_clocks.u_gate_eq.u_cell*/GCLK}]
  create_generated_clock -name clk_blk -source [get_ports clk_smp] -divide_by 1 \
      [get_pins {u_clocks.u_gate_blk.u_cell*/GCLK}]
  create_generated_clock -name hclk -source [get_ports clk_smp] -divide_by 1 \
      [get_pins u_clocks.u_hclk_mux.u_cell/X]
  set clock_names [dict create clk_smp clk_scan clk_eq clk_eq clk_blk clk_blk]
} else {
  set clock_names [dict create clk_smp clk_smp clk_eq clk_eq clk_blk clk_blk]
}
set_propagated_clock [all_clocks]
read_spef $::env(CROSSING_SPEF)
source scripts/pin_arrival.tcl

# ------------------------------------------------------------------------------
#  Latency of every register
# ------------------------------------------------------------------------------

# The late arrival of the edge that a register acts on (the opening edge of a
# lockup latch), less the late arrival of that edge at the clk_smp pin, from
# which every clock of the crossings comes. The SRAMs and the clock gates are
# left out.
sta::worst_slack_cmd max
set pin_late [dict create rise [expr {[pin_arrival clk_smp max rise] * 1e-9}] \
                          fall [expr {[pin_arrival clk_smp max fall] * 1e-9}]]
set latencies [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set master [[ord::get_db] findMaster [[$inst cell] name]]
  if {$master ne "NULL" && [$master isBlock]} continue
  set vertex [lindex [$pin vertices] 0]
  set edge ""
  set arcs [$vertex out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $arcs finish
  if {$edge eq ""} continue
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge] - [dict get $pin_late $source_edge]}]
    if {![dict exists $latencies $pin] || $time > [lindex [dict get $latencies $pin] 1]} {
      dict set latencies $pin [list $clock $time]
    }
  }
  $paths finish
}
if {[dict size $latencies] == 0} {
  error "no register has a propagated clock: is the tree built?"
}
set domain_size [dict create]
set register_pins [dict create]
dict for {pin entry} $latencies {
  dict incr domain_size [lindex $entry 0]
  dict set register_pins [get_full_name [$pin instance]] $pin
}
foreach branch $branches {
  if {![dict exists $domain_size [dict get $clock_names $branch]]} {
    error "no register on [dict get $clock_names $branch]"
  }
}

# ------------------------------------------------------------------------------
#  Crossing paths
# ------------------------------------------------------------------------------

# Every timed endpoint of a register clocked by the capturing clock, reached
# from the launching clock, is paired with each launching register in its
# fan-in. Ports and SRAMs are no flops and are left out.
set rows {}
set failures {}
foreach from $branches {
  foreach to $branches {
    if {$from eq $to} continue
    set launch_clock [dict get $clock_names $from]
    set capture_clock [dict get $clock_names $to]
    set ends [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set endpoints 0
    set pairs 0
    set worst {}
    foreach end $ends {
      set end_pin [get_property $end endpoint]
      if {[$end_pin is_top_level_port]} continue
      set capture_inst [get_full_name [$end_pin instance]]
      if {![dict exists $register_pins $capture_inst]} continue
      set capture_pin [dict get $register_pins $capture_inst]
      lassign [dict get $latencies $capture_pin] clock capture
      if {$clock ne $capture_clock} continue
      set counted 0
      foreach start_pin [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled] {
        if {![dict exists $latencies $start_pin]} continue
        lassign [dict get $latencies $start_pin] clock launch
        if {$clock ne $launch_clock} continue
        incr pairs
        set counted 1
        set skew [expr {$capture - $launch}]
        if {![llength $worst] || abs($skew) > abs([lindex $worst 2])} {
          set worst [list $launch $capture $skew [get_full_name $start_pin] [get_full_name $capture_pin]]
        }
      }
      incr endpoints $counted
    }
    lappend rows [list $from $to $endpoints $pairs $worst]
    if {$pairs == 0 && "$from>$to" in $expected} {
      lappend failures "$from to $to: no path between flops"
    }
    if {[llength $worst] && abs([lindex $worst 2]) * 1e9 > $skew_limit} {
      lappend failures "$from to $to: skew [format %.3f [expr {[lindex $worst 2] * 1e9}]] ns over $skew_limit ns"
    }
  }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set report [open $::env(CROSSING_REPORT) w]
puts $report "crossing skew of [file tail $::env(CROSSING_DB)], mode $mode, corner $corner, [file tail $::env(CROSSING_SPEF)]"
puts $report [format "latencies from the clk_smp pin, whose late arrival after the driving cell is %.3f ns (rise) and %.3f ns (fall)" \
  [expr {[dict get $pin_late rise] * 1e9}] [expr {[dict get $pin_late fall] * 1e9}]]
if {$mode eq "scan"} {
  puts $report "clk_scan split by clock branch; clk_smp is the branch of no divided clock"
}
puts $report ""
puts $report [format "%-18s %9s %7s %10s %10s %8s %6s" crossing endpoints pairs launch_ns capture_ns skew_ns limit]
foreach row $rows {
  lassign $row from to endpoints pairs worst
  if {[llength $worst]} {
    lassign $worst launch capture skew
    puts $report [format "%-18s %9d %7d %10.3f %10.3f %8.3f %6.2f" "$from>$to" $endpoints $pairs \
      [expr {$launch * 1e9}] [expr {$capture * 1e9}] [expr {$skew * 1e9}] $skew_limit]
  } else {
    puts $report [format "%-18s %9d %7d %10s %10s %8s %6.2f" "$from>$to" 0 0 - - - $skew_limit]
  }
}
puts $report ""
foreach row $rows {
  lassign $row from to endpoints pairs worst
  if {[llength $worst]} {
    puts $report "worst $from>$to: [lindex $worst 3] to [lindex $worst 4]"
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

set report [open $::env(CROSSING_REPORT)]
puts [read $report]
close $report
if {[llength $failures]} {
  exit 1
}
