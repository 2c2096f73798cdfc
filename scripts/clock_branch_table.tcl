# ==============================================================================
#  clock_branch_table.tcl  Latency of every balanced clock branch
# ==============================================================================

# Run in openroad from the repository root with
#   CLOCK_DB      the database
#   CLOCK_MODE    func or scan
#   CLOCK_CORNER  the Liberty corner, such as ss_100C_1v60
#   CLOCK_SPEF    extracted parasitics of that corner, or empty for the
#                 clock tree's placement estimates
#   CLOCK_TABLE   the branch table to write, tab-separated
#   CLOCK_STAGES  the stage tables of the slowest branches to write
#   CLOCK_SLOWEST how many of the slowest branches get a stage table (5 if
#                 unset)
#   CLOCK_VIEWS   the folder of the SRAM Liberty copies (build/flow/views if
#                 unset)
# A branch is what the clock balance equalizes (flow/clock_branches.tcl): a
# branch gate's clock input with the registers and macro clock pins below
# it, and the hclk mux's test input, which counts in scan mode only. Every
# figure is in ns from the clk_smp pin: the arrival after the driving cell
# of the constraints (scripts/pin_arrival.tcl) is subtracted.

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set slowest [expr {[info exists ::env(CLOCK_SLOWEST)] ? $::env(CLOCK_SLOWEST) : 5}]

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
  set parasitics "extracted parasitics [file tail $::env(CLOCK_SPEF)]"
} else {
  source flow/tree_rc.tcl
  set parasitics "placement estimates"
  # the straight-spine figures of the clock tree stage in place of the fitted ones
  if {[info exists ::env(CLOCK_WIRE)] && $::env(CLOCK_WIRE) ne ""} {
    set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE) 0] -capacitance [lindex $::env(CLOCK_WIRE) 1]
    append parasitics ", clock wires at $::env(CLOCK_WIRE)"
  }
  estimate_parasitics -placement
}
source scripts/pin_arrival.tcl
source flow/clock_branches.tcl
# The branch gates are found by their cell, as the flow's settings name it.
if {![info exists ::env(CLOCK_GATE_CELL)]} {
  set settings [open flow/settings.mk]
  if {![regexp -line {^export CLOCK_GATE_CELL\s*=\s*(\S+)} [read $settings] -> ::env(CLOCK_GATE_CELL)]} {
    error "no CLOCK_GATE_CELL in flow/settings.mk"
  }
  close $settings
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set pin_ns [pin_arrival clk_smp max rise]

# ------------------------------------------------------------------------------
#  Queries
# ------------------------------------------------------------------------------

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach pin {A CLK A1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

# late arrival (ns from the clk_smp pin) and transition at a pin, for the
# rising edge of clk_smp (clk_scan in scan mode) at the pin, or of the
# divided clock that a branch gate passes on; an inverting stage carries it
# as a fall
proc clock_arrival {pin} {
  set arrival ""
  set transition ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (clk_smp|clk_scan|clk_eq|clk_blk) \^ \(clock prop} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
        set transition $edge
      }
    }
    $paths finish
  }
  if {$arrival eq ""} {
    error "no clk_smp arrival at [get_full_name $pin]"
  }
  return [list [expr {$arrival * 1e9 - $::pin_ns}] $transition]
}

# A sink's latency: a register's rising clock edge or a macro clock pin,
# whichever clock of the three reaches it.
proc sink_arrival {name} {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at $name"
  }
  return [expr {$arrival - $::pin_ns}]
}

# routed length (um) of a net by layer; placement estimates have none
proc wire_layers {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
        || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set layer [[$decoder getLayer] getName]
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  $decoder -delete
  return [dict map {layer length} $lengths {expr {double($length) / $::dbu}}]
}

proc layer_text {lengths} {
  set parts {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    if {$length >= 0.5} {
      lappend parts "$layer [format %.0f $length]"
    }
  }
  return [expr {[llength $parts] ? [join $parts ", "] : "-"}]
}

proc base_name {name} {
  regsub {(_parallel_[0-9]+)+$} $name {} name
  return $name
}

# The tap of a branch, found back from its input through the balance and
# delay cells; the tap's extra drivers carry a number after its name.
proc branch_chain {input} {
  regexp {^(.*)/([^/]+)$} $input -> inst_name pin_name
  set iterm [[$::block findInst $inst_name] findITerm $pin_name]
  set chain {}
  for {set level 0} {$level < 32} {incr level} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set chain [linsert $chain 0 $driver]
    if {[regexp {^clock_tap_((north|south)_[0-9]+|hclk)} [$driver getName] -> key]} {
      return [list $key $chain]
    }
    set iterm [input_iterm $driver]
  }
  error "no tap above $input"
}

# The cells of the chain ahead of the branch input that the clock tree stage
# (clock_delay_*) and the clock balance (clock_balance_*) put in.
proc padding_cells {chain} {
  set tree 0
  set balance 0
  foreach inst $chain {
    if {[string match clock_delay_* [$inst getName]]} {
      incr tree
    } elseif {[string match clock_balance_* [$inst getName]]} {
      incr balance
    }
  }
  return [list $tree $balance]
}

# ------------------------------------------------------------------------------
#  Branch table
# ------------------------------------------------------------------------------

set hclk_mux [$block findInst u_clocks.u_hclk_mux.u_cell]
set branches [find_branches $hclk_mux]
set rows {}
foreach branch $branches {
  lassign $branch input sinks
  lassign [branch_chain $input] tap chain
  set times {}
  set latest_sink ""
  foreach sink $sinks {
    set time [sink_arrival $sink]
    lappend times $time
    if {$latest_sink eq "" || $time > $latest_time} {
      set latest_sink $sink
      set latest_time $time
    }
  }
  set macros 0
  foreach sink $sinks {
    if {[[[$block findInst [regsub {/[^/]+$} $sink {}]] getMaster] isBlock]} {
      incr macros
    }
  }
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  set mean [expr {$total / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  if {[string match *hclk_mux* $input]} {
    # In scan mode the hclk sinks see the test input's arrival in place of
    # the hclk input's, through the same mux and tree (flow/clock_branches.tcl).
    set shift [expr {[lindex [clock_arrival [get_pins $input]] 0]
                     - ([get_property [get_pins [$hclk_mux getName]/A0] arrival_max_rise] - $pin_ns)}]
    set mean [expr {$mean + $shift}]
    set earliest [expr {$earliest + $shift}]
    set latest_time [expr {$latest_time + $shift}]
  }
  regexp {^(.*)/([^/]+)$} $input -> gate_name
  set driver [[[$block findInst $gate_name] getMaster] getName]
  regsub {^sky130_fd_sc_hd__} $driver {} driver
  lassign [padding_cells [lrange $chain 0 end]] tree_cells balance_cells
  set head [lindex $chain 0]
  set input_arrival [lindex [clock_arrival [get_pins $input]] 0]
  # the delay from the tap's input to the branch input, cells and wires
  set tap_arrival [lindex [clock_arrival [sta_pin [input_iterm $head]]] 0]
  lappend rows [list $input $tap [expr {$macros ? "macro pins" : "gate"}] $driver [llength $sinks] $macros \
                  $mean $latest_time $earliest [expr {$latest_time - $earliest}] \
                  $tree_cells $balance_cells $tap_arrival $input_arrival $latest_sink]
}
set rows [lsort -real -decreasing -index 6 $rows]

set table [open $::env(CLOCK_TABLE) w]
puts $table "# [file tail $::env(CLOCK_DB)], $mode.sdc at $corner, $parasitics; ns from the clk_smp pin (pin arrival [format %.3f $pin_ns] ns after the driving cell)"
puts $table [join {input tap kind driver sinks macro_pins mean_ns latest_ns earliest_ns spread_ns tree_pad_cells balance_cells tap_input_ns branch_input_ns latest_sink} \t]
foreach row $rows {
  set text [lmap value $row {expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.3f $value] : $value}}]
  puts $table [join $text \t]
}
close $table

# ------------------------------------------------------------------------------
#  Stages of the slowest branches
# ------------------------------------------------------------------------------

# One row a stage from the tap to the branch's latest sink: the cells that
# drive the stage's net, the net's pins and wire, the slews in and out, the
# cell's delay and the wire's delay into the next stage.
proc stage_rows {input latest_sink} {
  lassign [branch_chain $input] tap chain
  regexp {^(.*)/([^/]+)$} $input -> gate_name
  set cells $chain
  set gate [$::block findInst $gate_name]
  if {[lindex $cells end] ne $gate} {
    lappend cells $gate
  }
  # below the gate: a leaf buffer, if any, on the way to the latest sink
  regexp {^(.*)/([^/]+)$} $latest_sink -> sink_inst sink_pin
  set sink_iterm [[$::block findInst $sink_inst] findITerm $sink_pin]
  set driver [[[$sink_iterm getNet] getFirstOutput] getInst]
  if {$driver ne $gate} {
    lappend cells $driver
  }
  set rows {}
  for {set index 0} {$index < [llength $cells]} {incr index} {
    set inst [lindex $cells $index]
    set output [output_iterm $inst]
    set net [$output getNet]
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr count
      }
    }
    set fanout [expr {[llength [$net getITerms]] - $count}]
    set master [[$inst getMaster] getName]
    regsub {^sky130_fd_sc_hd__} $master {} short
    set in_pin [sta_pin [input_iterm $inst]]
    set out_pin [sta_pin $output]
    lassign [clock_arrival $in_pin] in_arrival in_edge
    lassign [clock_arrival $out_pin] out_arrival out_edge
    set sta_net [get_nets [$net getName]]
    set pins [$sta_net pin_capacitance $::scene max]
    set total [$sta_net capacitance $::scene max]
    if {$index < [llength $cells] - 1} {
      set next [sta_pin [input_iterm [lindex $cells $index+1]]]
    } else {
      set next [get_pins $latest_sink]
    }
    lassign [clock_arrival $next] next_arrival next_edge
    lappend rows [list [base_name [$inst getName]] "$count $short" $fanout \
      [format %.4f [expr {$pins * 1e12}]] [format %.4f [expr {($total - $pins) * 1e12}]] \
      [layer_text [wire_layers $net]] \
      [format %.3f [expr {[get_property $in_pin slew_max_$in_edge]}]] \
      [format %.3f [expr {[get_property $out_pin slew_max_$out_edge]}]] \
      [format %.3f [expr {$out_arrival - $in_arrival}]] \
      [format %.3f [expr {$next_arrival - $out_arrival}]] \
      [format %.3f $next_arrival]]
  }
  return $rows
}

set stages [open $::env(CLOCK_STAGES) w]
puts $stages "# [file tail $::env(CLOCK_DB)], $mode.sdc at $corner, $parasitics; ns from the clk_smp pin"
puts $stages "# per stage: stage, driving cells, fanout, pin_pF, wire_pF, routed um by layer, slew_in_ns, slew_out_ns, cell_ns, wire_ns into the next stage, arrival_ns at the next stage"
foreach row [lrange $rows 0 [expr {$slowest - 1}]] {
  set input [lindex $row 0]
  set latest_sink [lindex $row end]
  puts $stages "\nbranch $input, tap [lindex $row 1], [lindex $row 4] sinks, mean [format %.3f [lindex $row 6]] ns, latest [format %.3f [lindex $row 7]] ns at $latest_sink"
  foreach stage [stage_rows $input $latest_sink] {
    puts $stages [join $stage \t]
  }
}
close $stages
puts "clock_branch_table: [llength $rows] branches written to $::env(CLOCK_TABLE)"
