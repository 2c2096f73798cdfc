# ==============================================================================
#  clock_stages.tcl  Stage by stage timing of the clk_smp trunk
# ==============================================================================

# Run in openroad from the repository root with
#   CLOCK_DB      the database
#   CLOCK_MODE    func or scan
#   CLOCK_CORNER  the Liberty corner, such as ss_100C_1v60
#   CLOCK_SPEF    extracted parasitics of that corner, or empty for the
#                 clock tree's placement estimates
#   CLOCK_REPORT  the report to write
#   CLOCK_VIEWS   the folder of the SRAM Liberty copies (build/flow/views if
#                 unset)

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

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
  set parasitics "extracted parasitics"
} else {
  source flow/tree_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

set sdc_file [open constraints/$mode.sdc]
if {![regexp {set_driving_cell -lib_cell sky130_fd_sc_hd__(\S+)} [read $sdc_file] -> port_drive]} {
  set port_drive none
}
close $sdc_file

# ------------------------------------------------------------------------------
#  Stage model
# ------------------------------------------------------------------------------

# Run r11, section 6: clkinv_16 stages on the median extracted trunk wire at
# ss, derated, in ns/mm by cells in parallel and stage spacing (mm). Every
# stage is also set against the two-inverter figure, the trunk's design cost.
set stage_model {
  1 {0.70 0.370 1.00 0.341 1.25 0.328 1.50 0.325}
  2 {0.70 0.270 1.00 0.243 1.25 0.234 1.50 0.232}
}

proc model_cost {count distance} {
  if {![dict exists $::stage_model $count] || $distance eq "-"} {
    return "-"
  }
  set best ""
  foreach {spacing cost} [dict get $::stage_model $count] {
    if {$best eq "" || abs($spacing - $distance) < $best} {
      set best [expr {abs($spacing - $distance)}]
      set figure $cost
    }
  }
  return $figure
}

# ------------------------------------------------------------------------------
#  Database and timing queries
# ------------------------------------------------------------------------------

proc base_name {inst} {
  regsub {(_parallel_[0-9]+)+$} [$inst getName] {} name
  return $name
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# drivers of a net, the stage's named cell first
proc net_drivers {net} {
  set named {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[base_name $inst] eq [$inst getName]} {
      lappend named $inst
    } else {
      lappend others $inst
    }
  }
  return [concat $named $others]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

# Late arrival (s) and transition at a pin for the rising edge of the clock
# at the clk_smp pin (clk_smp, or clk_scan in scan mode). Inverting stages
# carry that edge as a fall, so both are read.
proc clock_arrival {pin} {
  set arrival ""
  set transition ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (clk_smp|clk_scan) \^ \(clock prop} [$path tag]]} continue
      if {$arrival eq "" || [$path arrival] > $arrival} {
        set arrival [$path arrival]
        set transition $edge
      }
    }
    $paths finish
  }
  if {$arrival eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list $arrival $transition]
}

proc pin_slew {pin transition} {
  return [get_property $pin slew_max_$transition]
}

# Routed length (um) of a net by layer, summed from the segments of its wire.
# A junction restarts the path at a point already seen, and a via moves the
# path to the other layer at the same point.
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
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $step
      }
      set last $point
    }
  }
  $decoder -delete
  return [dict map {layer length} $lengths {expr {double($length) / $::dbu}}]
}

# A tap serves registers where a flop lies below it, through any number of
# balance cells and one gate and leaf. Clock gates are latches and do not
# count.
proc serves_registers {net {depth 0}} {
  if {$depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
      return 1
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {[serves_registers [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
#  Taps
# ------------------------------------------------------------------------------

set tap_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} continue
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL"} continue
  dict set tap_nets [$net getName] $net
}
if {![dict size $tap_nets]} {
  error "no clock_tap_* driver in [file tail $::env(CLOCK_DB)]: is the tree built?"
}

set latest ""
set earliest ""
dict for {name net} $tap_nets {
  set inst [lindex [net_drivers $net] 0]
  set arrival [lindex [clock_arrival [sta_pin [output_iterm $inst]]] 0]
  if {$latest eq "" || $arrival > $latest_arrival} {
    set latest $inst
    set latest_arrival $arrival
  }
  if {![serves_registers $net]} continue
  if {$earliest eq "" || $arrival < $earliest_arrival} {
    set earliest $inst
    set earliest_arrival $arrival
  }
}
if {$earliest eq ""} {
  error "no tap serves a register"
}

# ------------------------------------------------------------------------------
#  Stages of a path
# ------------------------------------------------------------------------------

# The cells of a path from the band root to a tap driver.
proc trace_back {inst} {
  set chain [list $inst]
  for {set level 0} {$level < 64} {incr level} {
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      return $chain
    }
    set inst [lindex [net_drivers $input] 0]
    if {$inst eq ""} {
      error "[$input getName] has no driver"
    }
    set chain [linsert $chain 0 $inst]
  }
  error "no port above [[lindex $chain end] getName]"
}

# loads of a stage's output net, counted by stage
proc load_kind {net} {
  set stages {}
  set taps 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [base_name [$iterm getInst]]
    if {$name in $stages} continue
    lappend stages $name
    if {[string match clock_tap_* $name]} {
      incr taps
    }
  }
  return [list [llength $stages] $taps]
}

proc layer_text {lengths} {
  set parts {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    if {$length >= 0.5} {
      lappend parts "$layer [format %.0f $length]"
    }
  }
  return [join $parts ", "]
}

# One row a stage, as a dict, from the port to the tap driver given.
proc path_stages {tap} {
  set chain [trace_back $tap]
  set rows {}

  set port_net [[[lindex $chain 0] findITerm A] getNet]
  set bterm [lindex [$port_net getBTerms] 0]
  set port_pin [sta::get_port_pin [get_ports [$bterm getName]]]
  lassign [clock_arrival $port_pin] arrival transition
  set next_iterm [[lindex $chain 0] findITerm A]
  set next_arrival [lindex [clock_arrival [sta_pin $next_iterm]] 0]
  set box [$bterm getBBox]
  lassign [iterm_xy $next_iterm] next_x next_y
  set distance [expr {(abs($next_x - [$box xCenter]) + abs($next_y - [$box yCenter])) / $::dbu / 1000.0}]
  set sta_net [get_nets [$port_net getName]]
  set pins [$sta_net pin_capacitance $::scene max]
  set total [$sta_net capacitance $::scene max]
  # OpenSTA times the driving cell on the arc from the port to the root's
  # input, so the port's wire delay is part of that cell's figure.
  lappend rows [dict create name "[$bterm getName] port" cells "$::port_drive drive" kind port \
    count 0 inverter 0 lengths [wire_layers $port_net] pins $pins wire [expr {$total - $pins}] \
    slew_in - slew_out [pin_slew [sta_pin $next_iterm] $transition] cell [expr {$next_arrival - $arrival}] \
    wire_delay 0.0 arrival $next_arrival distance $distance loads [load_kind $port_net]]

  for {set index 0} {$index < [llength $chain]} {incr index} {
    set inst [lindex $chain $index]
    set output [output_iterm $inst]
    set net [$output getNet]
    set drivers [net_drivers $net]
    set master [[$inst getMaster] getName]
    regsub {^sky130_fd_sc_hd__} $master {} short
    set in_pin [sta_pin [$inst findITerm A]]
    set out_pin [sta_pin $output]
    lassign [clock_arrival $in_pin] in_arrival in_transition
    lassign [clock_arrival $out_pin] arrival transition
    set sta_net [get_nets [$net getName]]
    set pins [$sta_net pin_capacitance $::scene max]
    set total [$sta_net capacitance $::scene max]
    lassign [load_kind $net] load_stages load_taps

    if {$index == [llength $chain] - 1} {
      set kind tap
    } elseif {$load_taps} {
      set kind into_taps
    } elseif {[string match *inv* $master] && $load_stages > 1} {
      set kind split
    } elseif {[string match *inv* $master]} {
      set kind single
    } else {
      set kind root
    }

    # Into the next stage on the path, or at the end to the latest load.
    if {$index < [llength $chain] - 1} {
      set next_iterm [[lindex $chain $index+1] findITerm A]
      set wire_delay [expr {[lindex [clock_arrival [sta_pin $next_iterm]] 0] - $arrival}]
      lassign [iterm_xy $output] x y
      lassign [iterm_xy $next_iterm] next_x next_y
      set distance [expr {(abs($next_x - $x) + abs($next_y - $y)) / $::dbu / 1000.0}]
    } else {
      set wire_delay 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load_arrival [lindex [clock_arrival [sta_pin $iterm]] 0]
        set wire_delay [expr {max($wire_delay, $load_arrival - $arrival)}]
      }
      set distance -
    }

    lappend rows [dict create name [base_name $inst] cells "[llength $drivers] $short" kind $kind \
      count [llength $drivers] inverter [string match *inv* $master] lengths [wire_layers $net] \
      pins $pins wire [expr {$total - $pins}] \
      slew_in [pin_slew $in_pin $in_transition] slew_out [pin_slew $out_pin $transition] \
      cell [expr {$arrival - $in_arrival}] wire_delay $wire_delay arrival $arrival \
      distance $distance loads [list $load_stages $load_taps]]
  }
  return $rows
}

# ------------------------------------------------------------------------------
#  Tables
# ------------------------------------------------------------------------------

# reStructuredText simple table, text columns left and figures right
proc write_table {channel header rows} {
  set widths {}
  set text {}
  foreach column $header {
    lappend widths [string length $column]
    lappend text 0
  }
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    set text [lmap flag $text cell $row {expr {$flag || ($cell ne "-" && ![string is double $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [list $header {} {*}$rows] {
    if {$row eq {}} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths flag $text {
      lappend cells [format [expr {$flag ? "%-*s" : "%*s"}] $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  puts $channel [join $lines \n]
}

# A dash stands for a figure that does not apply. Tcl's expr would turn a
# formatted number back into a plain one, so the choice is made with if.
proc figure {value format {scale 1}} {
  if {$value eq "-"} {
    return -
  }
  return [format $format [expr {$value * $scale}]]
}

proc ns {seconds} {
  return [figure $seconds %.3f 1e9]
}

proc pf {farads} {
  return [figure $farads %.3f 1e12]
}

proc load_text {loads} {
  lassign $loads stages taps
  if {$taps == 1} {
    return "1 tap"
  } elseif {$taps} {
    return "$taps taps"
  } elseif {$stages == 1} {
    return "1 stage"
  }
  return "$stages stages"
}

proc stage_table {channel rows} {
  set header {Stage Cells Loads "Wire um" "Layers (um)" "Pins pF" "Wire pF" "Slew in" "Slew out" \
    "Cell ns" "Wire ns" "Arrival ns" "Next mm" "Model ns/mm" "Model ns" "ns/mm"}
  set table {}
  foreach row $rows {
    set lengths [dict get $row lengths]
    set total -
    if {[dict size $lengths]} {
      set total [tcl::mathop::+ {*}[dict values $lengths]]
    }
    set distance [dict get $row distance]
    set model_figure -
    set model_ns -
    if {[dict get $row inverter]} {
      set model_figure [model_cost [dict get $row count] $distance]
    }
    if {$model_figure ne "-"} {
      set model_ns [expr {$model_figure * $distance * 1e-9}]
    }
    set measured -
    if {[dict get $row kind] ni {port tap} && $distance > 0} {
      set measured [expr {([dict get $row cell] + [dict get $row wire_delay]) * 1e9 / $distance}]
    }
    set loads [load_text [dict get $row loads]]
    if {[dict get $row kind] eq "tap"} {
      set loads "[lindex [dict get $row loads] 0] loads"
    }
    lappend table [list [dict get $row name] [dict get $row cells] $loads [figure $total %.0f] \
      [layer_text $lengths] [pf [dict get $row pins]] [pf [dict get $row wire]] \
      [figure [dict get $row slew_in] %.3f] [figure [dict get $row slew_out] %.3f] \
      [ns [dict get $row cell]] [ns [dict get $row wire_delay]] [ns [dict get $row arrival]] \
      [figure $distance %.2f] [figure $model_figure %.3f] [ns $model_ns] [figure $measured %.3f]]
  }
  write_table $channel $header $table
}

# Cells and wires by kind of stage, each kind against the two-inverter model
# over the distance that its stages span. The tap driver ends the path, so its
# own wire is left out.
proc path_parts {rows} {
  set parts [dict create]
  foreach kind {port root single split into_taps tap} {
    dict set parts $kind [dict create stages 0 mm 0.0 cells 0.0 wires 0.0 model 0.0]
  }
  foreach row $rows {
    set kind [dict get $row kind]
    set distance [dict get $row distance]
    dict with parts $kind {
      incr stages
      set cells [expr {$cells + [dict get $row cell]}]
      if {$kind ne "tap"} {
        set mm [expr {$mm + $distance}]
        set wires [expr {$wires + [dict get $row wire_delay]}]
      }
      if {$kind ni {port tap}} {
        set model [expr {$model + [model_cost 2 $distance] * $distance * 1e-9}]
      }
    }
  }
  return $parts
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set paths [list latest $latest earliest $earliest]
set report [open $::env(CLOCK_REPORT) w]
puts $report "clk_smp trunk of [file tail $::env(CLOCK_DB)], mode $mode, corner $corner, $parasitics"
puts $report "Times are late arrivals of the rising edge at the pin, derated as the constraints set."

set labels {
  port      "port driving cell"
  root      "band root"
  single    "single-load stages"
  split     "split stages"
  into_taps "stage into tap drivers"
  tap       "tap driver"
}
foreach {which tap} $paths {
  set rows [path_stages $tap]
  set arrival [dict get [lindex $rows end] arrival]
  set tap_input [expr {$arrival - [dict get [lindex $rows end] cell]}]
  puts $report ""
  puts $report "Path to the $which tap output, [$tap getName] at [ns $arrival] ns"
  puts $report ""
  stage_table $report $rows

  set parts [path_parts $rows]
  set table {}
  set sums [dict create stages 0 mm 0.0 cells 0.0 wires 0.0 model 0.0]
  dict for {kind label} $labels {
    set part [dict get $parts $kind]
    if {![dict get $part stages]} continue
    set cost [expr {[dict get $part cells] + [dict get $part wires]}]
    if {$kind eq "tap"} {
      lappend table [list $label [dict get $part stages] - [ns [dict get $part cells]] - - -]
      continue
    }
    set model_text [ns [dict get $part model]]
    if {$kind eq "port"} {
      set model_text -
    }
    lappend table [list $label [dict get $part stages] [format %.2f [dict get $part mm]] \
      [ns [dict get $part cells]] [ns [dict get $part wires]] $model_text [ns [expr {$cost - [dict get $part model]}]]]
    dict for {key value} $part {
      dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
  }
  set excess [expr {$tap_input - [dict get $sums model]}]
  lappend table [list "pin to tap driver input" [dict get $sums stages] [format %.2f [dict get $sums mm]] \
    [ns [dict get $sums cells]] [ns [dict get $sums wires]] [ns [dict get $sums model]] [ns $excess]]
  puts $report ""
  puts $report "Parts of the path against two clkinv_16 a stage over the same distance"
  puts $report ""
  write_table $report {Part Stages mm "Cells ns" "Wires ns" "Model ns" "Excess ns"} $table
  set length [dict get $sums mm]
  puts $report ""
  puts $report [format "%.2f mm from the pin to the tap driver input in %s ns: %.3f ns/mm, two-inverter model %.3f ns/mm" \
    $length [ns $tap_input] [expr {$tap_input * 1e9 / $length}] [expr {[dict get $sums model] * 1e9 / $length}]]
}
close $report
puts [read [open $::env(CLOCK_REPORT)]]
