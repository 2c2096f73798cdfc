# ==============================================================================
#  antenna_rounds.tcl  Antenna repair rounds on a routed block
# ==============================================================================

# Sourced by the antenna stage and by every ECO pass (flow/eco.tcl) after
# flow/stage.tcl and flow/reroute.tcl. Fill must be out of the block.

# sink pins over a ratio, from a check_antennas report
proc antenna_sinks {report_file} {
  set file [open $report_file]
  set sinks {}
  set pin {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> name pin_name]} {
      set pin [list $name $pin_name]
    } elseif {[string match *VIOLATED* $line] && [llength $pin] && $pin ni $sinks} {
      lappend sinks $pin
    }
  }
  close $file
  return $sinks
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc boxes_meet {a b margin} {
  expr {[$a xMax] >= [$b xMin] - $margin && [$a xMin] <= [$b xMax] + $margin
        && [$a yMax] >= [$b yMin] - $margin && [$a yMin] <= [$b yMax] + $margin}
}

proc add_nets {inst nets_name with_clocks} {
  upvar $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {!$with_clocks && [$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] $net
  }
}

# Rounds of diodes and incremental routing until no net is over the ratio or
# the rounds run out. Reports go to PREFIX_rounds.rpt and PREFIX_ROUND.rpt under
# the build's reports, and each round's route report takes TAG and the round.
# Returns the number of nets over the ratio at the end.
proc antenna_rounds {prefix tag rounds} {
  set summary [open $::build/reports/${prefix}_rounds.rpt w]
  puts $summary [format "%-6s %6s %7s %7s %8s %6s %8s" round nets diodes decap rerouted opened markers]
  set clearance [expr {round($::env(ANTENNA_CLEARANCE) * $::dbu)}]
  set halo [expr {round($::env(MACRO_HALO) * $::dbu)}]
  set round 0
  set previous {}
  while {[check_antennas -report_file $::build/reports/${prefix}_$round.rpt] > 0 && $round < $rounds} {
    set violations [ant::antenna_violation_count]
    set sinks [lsort [antenna_sinks $::build/reports/${prefix}_$round.rpt]]

    # A round that leaves exactly the sinks it began with would only repeat
    # itself, and each costs a detailed route of the block (about 12 minutes
    # on run r16's ECO setup pass, where one clock gate's SCE stayed over
    # through its last rounds). Routing such a round's nets from met2 up
    # left that net's met1 piece as it was (run r17).
    if {$sinks eq $previous} {
      puts "$prefix: round [expr {$round - 1}] left its sinks over, rounds end"
      break
    }
    set previous $sinks

    # Decap beside each sink over the ratio makes room for its diodes. An SRAM
    # input counts from its pin, and its room lies past the halo, where the
    # rows begin.
    set sink_boxes {}
    foreach sink $sinks {
      lassign $sink name pin_name
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "antenna report names $name, which is no instance"
      }
      if {[[$inst getMaster] isBlock]} {
        lappend sink_boxes [list [[$inst findITerm $pin_name] getBBox] [expr {$clearance + $halo}]]
      } else {
        lappend sink_boxes [list [$inst getBBox] $clearance]
      }
    }
    set decap 0
    foreach inst [$::block getInsts] {
      if {![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} continue
      foreach sink_box $sink_boxes {
        lassign $sink_box box margin
        if {[boxes_meet [$inst getBBox] $box $margin]} {
          odb::dbInst_destroy $inst
          incr decap
          break
        }
      }
    }

    set wired [dict create]
    foreach net [$::block getNets] {
      if {[$net getWire] ne "NULL"} {
        dict set wired [$net getName] [net_pins $net]
      }
    }
    set placed [dict create]
    foreach inst [$::block getInsts] {
      dict set placed [$inst getName] [$inst getLocation]
    }

    # On a routed block the repair inserts diodes only, and no jumper (a layer
    # change near the sink) as it does on global routes.
    global_route -start_incremental
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_ROUTE_MARGIN)
    global_connect
    check_placement -verbose

    # Every net whose pins changed is routed again, and so is every signal net
    # on a cell that abuts a new or moved one, whose pin access the new cell
    # can take. A clock net keeps its wires unless a diode joins it, so that
    # the tree changes no more than it must. A clock pin that loses its access
    # point is caught by the retry in route_touched.
    set touched [dict create]
    foreach net [$::block getNets] {
      set name [$net getName]
      if {[dict exists $wired $name] && [dict get $wired $name] ne [net_pins $net]} {
        dict set touched $name $net
      }
    }
    set moved_boxes {}
    set diodes 0
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
      if {![dict exists $placed $name]} {
        incr diodes
      }
      lappend moved_boxes [$inst getBBox]
      add_nets $inst touched 1
    }
    set margin [expr {1 * $::dbu}]
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      foreach box $moved_boxes {
        if {[boxes_meet [$inst getBBox] $box $margin]} {
          add_nets $inst touched 0
          break
        }
      }
    }
    # nets whose pins lost their access point in an earlier try of the stage,
    # and nets that would lose it at a router worker's edge
    set touched [dict merge $touched [access_nets] [edge_pin_nets]]
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "$prefix: round $round, $violations nets, $diodes diodes, $decap decap cells out, [dict size $touched] nets routed again"
    global_route -end_incremental -allow_congestion
    route_touched $tag$round
    set reopened [close_open_nets $round]

    puts $summary [format "%-6d %6d %7d %7d %8d %6d %8d" $round $violations $diodes $decap [dict size $touched] $reopened [router_markers]]
    flush $summary
    incr round
  }

  set left [ant::antenna_violation_count]
  puts $summary "\n$left nets over the ratio after $round rounds"
  close $summary
  return $left
}
