# ==============================================================================
#  check_handoff_lef.tcl  Read-back of the abstract view in openroad
# ==============================================================================

# Run in openroad with HANDOFF (the hand-off folder). Each finding is printed
# on a line of its own, failures as "FAIL: ...", and the last line is "done".

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(HANDOFF)/stint_fde.lef
set master [[ord::get_db] findMaster stint_fde]
if {$master eq "NULL"} {
  error "stint_fde.lef: no macro stint_fde"
}
if {[$master getType] ne "BLOCK"} {
  fail "stint_fde is of class [$master getType], not BLOCK"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "size %.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# ------------------------------------------------------------------------------
#  Signal pins
# ------------------------------------------------------------------------------

# Stint-FDE specification, section 16.1, with the ends and the clock window
# of the floorplan settings
set end_share 0.15
set middle_span [expr {20 * $dbu}]
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == $height} {
    set edge north
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } else {
    fail "$name touches no edge"
    continue
  }
  if {[string match s_axis_* $name]} {
    set wanted [list north met2 [expr {$x <= $end_share * $width}]]
  } elseif {[string match m_axis_* $name]} {
    set wanted [list south met2 [expr {$x >= (1 - $end_share) * $width}]]
  } elseif {$name in {clk_smp rst_smp_n}} {
    set wanted [list west met3 [expr {abs($y - $height / 2) <= $middle_span}]]
  } else {
    set wanted [list west met3 1]
  }
  lassign $wanted wanted_edge wanted_layer placed
  if {$edge ne $wanted_edge || $layer ne $wanted_layer || !$placed} {
    fail "$name on the $edge edge on $layer at [expr {$x / $dbu}] [expr {$y / $dbu}], wanted on the $wanted_edge edge on $wanted_layer"
  }
}
puts "signal pins $signal_pins"

# ------------------------------------------------------------------------------
#  Supply pins
# ------------------------------------------------------------------------------

foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "no supply pin $name"
    continue
  }
  if {[$mterm getSigType] ne $type} {
    fail "$name is [$mterm getSigType], not $type"
  }
  set layers [dict create]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort [dict keys $layers]] ne {met4 met5}} {
    fail "$name has shapes on [lsort [dict keys $layers]], not on met4 and met5"
  }
  puts "supply $name: [lmap layer [lsort [dict keys $layers]] {format "%d shapes on %s" [dict get $layers $layer] $layer}]"
}

# ------------------------------------------------------------------------------
#  Obstructions
# ------------------------------------------------------------------------------

set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  }
  if {$layer eq "met5"} {
    fail "obstruction on met5 over the supply pins"
  }
}
foreach layer {met1 met2 met3 met4} {
  if {$layer ni $covered} {
    fail "no obstruction over the whole outline on $layer"
  }
}
puts "obstructions over the outline on [lsort -unique $covered]"

puts [expr {[llength $failures] ? "[llength $failures] failures" : "no failure"}]
puts done
