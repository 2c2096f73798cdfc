# ==============================================================================
#  eco.tcl  Repair of one mode and corner on the routed block
# ==============================================================================

# The caller sets eco_mode, eco_corner and eco_repair (setup, hold, trim for
# delay taken out of late clock branches, or clock for the balance of the
# clock branches). Timing
# is read on wires extracted from the routed block, and on placement
# estimates for the nets that the pass changes. Only new and resized
# cells may move, and only their nets are routed again. A pass that finds
# nothing to repair saves the block as it came.
set ::env(FLOW_SDC) constraints/$eco_mode.sdc
set stage_corners [list $eco_corner]
source flow/stage.tcl
source flow/reroute.tcl
source flow/antenna_rounds.tcl
source flow/sram_buffer.tcl
set reroute_tag eco

set_dont_use $::env(DONT_USE)

# Extraction runs in a session of its own: see flow/extract.tcl.
proc extract {database} {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_CORNER) $::eco_corner
  set ::env(EXTRACT_SPEF) $::build/$::stage.spef
  exec openroad -no_init -no_splash -exit flow/extract.tcl > $::build/logs/${::stage}_extract.log 2>@1
  read_spef $::build/$::stage.spef
}
extract $build/$::env(FLOW_INPUT).odb

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Work
# ------------------------------------------------------------------------------

# The clock pass counts the widest deficit of a branch's latest register
# against the target as its negative slack, and the trim pass the latest
# functional register's excess over CLOCK_BALANCE_LIMIT from the pin; both
# count the functional branches later than that limit in the place of the
# pins over slew or load. The target is the latest functional register,
# held to that limit.
if {$eco_repair in {clock trim}} {
  source flow/clock_branches.tcl
  source flow/trim_branches.tcl
  set hclk_mux [$block findInst u_clocks.u_hclk_mux.u_cell]
  set branches [find_branches $hclk_mux]
  set smallest_delay [tcl::mathfunc::min {*}[lmap {cell delay} $::env(CLOCK_BALANCE_CELLS) {set delay}]]
}

proc violations {} {
  if {$::eco_repair in {clock trim}} {
    set latencies [branch_latencies $::branches $::hclk_mux]
    set limit [expr {$::env(CLOCK_BALANCE_LIMIT) + [pin_arrival_ns]}]
    set late [late_branches $latencies $limit]
    if {$::eco_repair eq "trim"} {
      set latest [balance_target $latencies]
      return [list [expr {min(0.0, $limit - $latest) * 1e-9}] $late]
    }
    set target [balance_target $latencies $::env(CLOCK_BALANCE_LIMIT)]
    set deficit [tcl::mathfunc::max {*}[lmap entry $latencies {expr {$target - [lindex $entry 1]}}]]
    return [list [expr {-$deficit * 1e-9}] $late]
  }
  set side [expr {$::eco_repair eq "setup" ? "max" : "min"}]
  set slack [sta::worst_slack_cmd $side]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list $slack $electrical]
}

lassign [violations] slack electrical
set report [open $build/reports/$stage.rpt w]
puts $report "stage $stage, $eco_mode.sdc at $eco_corner, extracted wires\n"
puts $report [format "%-8s %-10s %10s %12s" when repair slack_ns [expr {$eco_repair in {clock trim} ? "late" : "electrical"}]]
puts $report [format "%-8s %-10s %10s %12d" before $eco_repair [sta::format_time $slack 3] $electrical]
if {$eco_repair eq "clock"} {
  set settled [expr {-$slack * 1e9 < $smallest_delay && $electrical == 0}]
} elseif {$eco_repair eq "trim"} {
  set settled [expr {$electrical == 0}]
} elseif {$eco_repair eq "setup"} {
  set settled [expr {$slack >= $::env(ECO_SETUP_MARGIN) * 1e-9 && $electrical == 0}]
} else {
  set settled [expr {$slack >= 0}]
}
if {$settled} {
  puts $report "\nnothing to repair"
  close $report
  save_stage
  exit
}

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

# The trunk was routed to its double-spacing rule. Rerouting other nets
# beside it, the router held the trunk's wires to that rule as well and left
# over a thousand spacing markers, so the rule is dropped before any further
# routing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# the pins of every routed net, to find the nets that the repair rewires
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set wired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] [net_pins $net]
  }
}

set placed [dict create]
set locked [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set placed $name [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked $name 1
  }
}

# pins over slew or load on the present parasitics
proc electrical_violators {} {
  set report $::build/reports/${::stage}_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

# the next drive strength of a cell's family that the pass may use
proc stronger_master {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> family size]} {
    return ""
  }
  foreach next {2 3 4 6 8 12 16} {
    if {$next <= $size} continue
    set candidate [[ord::get_db] findMaster ${family}_$next]
    if {$candidate eq "NULL"} continue
    set kept 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern ${family}_$next]} {
        set kept 1
      }
    }
    if {!$kept} {
      return $candidate
    }
  }
  return ""
}

# Once the extraction is read, the estimator follows every edit of the
# database for the rest of the session: replace_cell, global_connect and
# the odb's own edits leave the nets that they touch marked for estimating
# again, and the next resizer command that changes the netlist
# (insert_buffer, repair_design, repair_timing) stops with EST-0104 while
# any net is so marked. A resizer command estimates its own changes as it
# makes them and leaves nothing marked. So a step first buffers the SRAM
# outputs, then joins the buffers' supplies and sizes the other drivers, and
# the caller times the changed nets again (estimate_changed_nets) before it
# calls the resizer.
proc electrical_repair {} {
  set sized 0
  set buffered 0
  for {set step 0} {$step < 3} {incr step} {
    set drivers [dict create]
    foreach pin_name [electrical_violators] {
      set net [get_nets -of_objects [get_pins $pin_name]]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] ne "SIGNAL"} continue
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [list $iterm $net]
        }
      }
    }
    set changed 0
    set buffers {}
    if {$step == 0} {
      dict for {name entry} $drivers {
        lassign $entry iterm net
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend buffers [sram_output_buffer $iterm $net]
        }
      }
    }
    if {[llength $buffers]} {
      # supplies first, since global_connect skips a cell that is kept
      global_connect
      foreach buffer $buffers {
        $buffer setDoNotTouch 1
      }
      incr buffered [llength $buffers]
      incr changed [llength $buffers]
    }
    dict for {name entry} $drivers {
      lassign $entry iterm net
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      set master [stronger_master [$inst getMaster]]
      if {$master eq ""} continue
      replace_cell $name [$master getName]
      incr sized
      incr changed
    }
    if {!$changed} break
  }
  puts "eco: $sized drivers sized up, $buffered SRAM outputs buffered, [llength [electrical_violators]] pins over slew or load left on the extracted wires"
}

# The extraction gives the wires of the routed nets, and a net that the pass
# creates or rewires has none until it is routed and extracted. The resizer
# estimates the nets that it changes only once parasitics have been
# estimated in the session (else it warns EST-0027 and times them with no
# wire), and the loads that a netlist edit moves onto a net are not on that
# net's extracted wire. So placement estimates are made for every net, the
# extraction is read over them again, and each net whose pins differ from
# the routed block's gets a placement estimate of its own: unchanged nets
# are timed on their extracted wires, changed ones on the placement of their
# pins, and a resized cell's nets keep their extracted wires. This follows
# each step of the pass that edits the netlist directly; the resizer
# estimates its own changes as it makes them.
proc estimate_changed_nets {} {
  estimate_parasitics -placement
  if {![est::have_estimated_parasitics]} {
    error "no placement estimates were made (no wire RC for $::eco_corner?)"
  }
  read_spef $::build/$::stage.spef
  set estimated 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [net_pins $net]
    if {[llength $pins] < 2} continue
    set name [$net getName]
    if {[dict exists $::wired $name] && [dict get $::wired $name] eq $pins} continue
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "net $name is not in the timing network"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  puts "eco: $estimated changed nets timed on placement estimates, the rest on extracted wires"
}
estimate_changed_nets

# On a block whose nets all have wires, repair_timing takes its parasitics
# from detailed routing and estimates a changed net on incremental global
# routes, which this session has not made, so the placement estimates are
# kept for the repair.
rename design_is_routed design_is_routed_db
proc design_is_routed {args} {
  return 0
}

if {$eco_repair eq "setup"} {
  # repair_design times the nets that it changes on placement estimates, and
  # after run r14's setup pass 332 pins at ss stayed over slew on extracted
  # wires, most of them far ends of 0.5 mm nets with 15 to 42 antenna diodes,
  # and one SRAM output over its load, whose route runs about 0.5 mm where
  # placement saw its load beside the pin. The drivers of signal nets over
  # slew or load on the extracted wires are therefore sized up first, a step
  # at a time while the pin stays over, and an SRAM output over its load gets
  # a buffer against the pin (flow/sram_buffers.tcl).
  electrical_repair
  # the sized drivers and the buffers' supplies were edited directly
  estimate_changed_nets
  # Case analysis hides the test inputs from repair, so it is lifted around
  # repair_design.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
} elseif {$eco_repair eq "trim"} {
  set latencies [branch_latencies $branches $hclk_mux]
  report_branches $latencies
  trim_branches $branches $hclk_mux $latencies [expr {$::env(CLOCK_BALANCE_LIMIT) + [pin_arrival_ns]}] $report
} elseif {$eco_repair eq "clock"} {
  # Each branch gets the whole of its deficit at once, as a chain of clock
  # buffers ahead of its gate, since the new cells' wires are not known
  # before routing. Each buffer counts its delay in place on extracted wires
  # at ss, near the top of its spread, so that a chain falls short rather
  # than past the target. On run r23 the nominal figures with a sixth added
  # (0.17 ns for clkbuf_2, which ran at 0.18 to 0.25 ns) took a padded
  # branch 0.011 ns past the target.
  #
  # A branch still later than the limit after the trim pass
  # (flow/clock_trim.tcl) first loses padding buffers of its tap or clock
  # buffers ahead of its gate in the same way.
  set latencies [branch_latencies $branches $hclk_mux]
  report_branches $latencies
  set limit [expr {$::env(CLOCK_BALANCE_LIMIT) + [pin_arrival_ns]}]
  set latencies [trim_branches $branches $hclk_mux $latencies $limit $report]
  set target [balance_target $latencies $::env(CLOCK_BALANCE_LIMIT)]
  puts [format "eco: balance target %.3f ns from the pin" [expr {$target - [pin_arrival_ns]}]]
  puts "eco: [balance_round $latencies $target clock_balance $::env(CLOCK_BALANCE_CELLS) 1 1.0] clock buffers"
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
rename design_is_routed {}
rename design_is_routed_db design_is_routed

# The incremental global router routes again the nets that change while it
# runs, and overflow is allowed, as at global route (flow/global_route.tcl),
# and left to the detailed router. The repair ran before it started, so
# each net that the repair created or rewired is made anew under its name,
# with its type and pins, for the router to route.
proc renew_net {net} {
  set name [$net getName]
  set type [$net getSigType]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set insts {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend insts $inst
    }
  }
  $net rename ${name}__old
  set fresh [odb::dbNet_create $::block $name]
  $fresh setSigType $type
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh setDoNotTouch $kept
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
}
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
global_route -start_incremental -allow_congestion
set renewed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [net_pins $net]
  if {[llength $pins] < 2} continue
  set name [$net getName]
  if {[dict exists $wired $name] && [dict get $wired $name] eq $pins} continue
  renew_net $net
  incr renewed
}
puts "eco: $renewed new or rewired nets made anew for the incremental global route"

# Decap placed before routing fills most gaps, so the decap near each new or
# resized cell is taken out to make room.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]} continue
  lappend changed $inst
}
# A buffer put down on a long net can land on a macro, far from any free
# site, so it is moved out past the macro's nearer edge first.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach cell $changed {
  lassign [$cell getLocation] x y
  foreach box $macro_boxes {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set halo [expr {round(($::env(MACRO_HALO) + 2) * $dbu)}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $halo - [[$cell getMaster] getHeight]}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    $cell setLocation $x $y
  }
}

set margin [expr {round($::env(ECO_DECAP_CLEARANCE) * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach cell $changed {
    lassign [$cell getLocation] x y
    if {abs([$box xMin] - $x) < $margin && abs([$box yMin] - $y) < $margin} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "eco: [llength $changed] new or resized cells, $removed decap cells taken out"

# A resized cell may have grown into its neighbours, so it moves as well.
foreach cell $changed {
  if {[$cell getPlacementStatus] eq "LOCKED"} {
    $cell setPlacementStatus PLACED
  }
}

# The repair adds no tie cells, and the routed ones stand as they are, so no
# padding is set here.
detailed_placement

# The locked cells are found again by name. A handle to a decap cell taken
# out above points at a free slot of the instance table, and writing through
# it corrupts the free list, so a later stage reuses the slots of live cells.
foreach inst [$block getInsts] {
  if {[dict exists $locked [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net on a new, moved or resized cell is routed again, and so is every
# net whose pins changed. The resizer can leave a split net's old wire on
# either part, and the router stops on such a wire (DRT-1010).
set touched {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
# A new neighbour can take the access point of a pin whose net was not
# touched (DRT-1231), so the nets of the cells that abut a new or moved cell
# are routed again too.
set margin [expr {1 * $dbu}]
set moved_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    lappend moved_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach moved $moved_boxes {
    if {[$box xMax] < [$moved xMin] - $margin || [$box xMin] > [$moved xMax] + $margin
        || [$box yMax] < [$moved yMin] - $margin || [$box yMin] > [$moved yMax] + $margin} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
    break
  }
}
# nets whose pins lost their access point in an earlier try of the stage,
# and nets that would lose it at a router worker's edge
dict for {name net} [dict merge [access_nets] [edge_pin_nets]] {
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again"
# The incremental global route only guides the detailed router, and on the
# ECO setup result of run r13 it stopped the hold pass with GRT-0116 over a
# few crowded cells. Its overflow is allowed; the detailed route that
# follows must end with no marker (flow/reroute.tcl).
global_route -end_incremental -allow_congestion

route_touched eco
# Nets that the router left open are routed again whole (flow/reroute.tcl).
set reopened [close_open_nets 0]
global_connect
check_supplies 1
# The pass's new cells and wires can leave nets over the antenna ratio (run
# r14: 6 nets after the clock balance, 3 after the setup pass, with no
# antenna stage behind them), so each pass ends with rounds of its own.
antenna_rounds ${stage}_antenna antenna_ $::env(ANTENNA_ROUNDS)
check_antennas -report_file $build/reports/${stage}_antenna.rpt
save_stage

# The repair is judged on the new wires.
extract $build/$stage.odb
lassign [violations] slack electrical
puts $report [format "%-8s %-10s %10s %12d" after $eco_repair [sta::format_time $slack 3] $electrical]
if {$eco_repair in {clock trim}} {
  set functional [lsearch -all -inline -not -glob [branch_latencies $branches $hclk_mux] *hclk_mux*]
  set latest [lindex [lsort -real -decreasing -index 1 $functional] 0]
  puts $report [format "\nlatest functional branch %s at %.3f ns from the pin" \
                  [lindex $latest 0] [expr {[lindex $latest 1] - [pin_arrival_ns]}]]
}
puts $report "\n[llength $changed] new or resized cells, [llength $touched] nets routed again, $reopened open nets routed again whole"
close $report
