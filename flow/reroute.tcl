# ==============================================================================
#  reroute.tcl  Incremental detailed routing and its connectivity check
# ==============================================================================

# Sourced by the stages that route a routed block again (antenna and the ECO
# passes) after flow/stage.tcl. Each caller sets reroute_tag, the word that
# starts its log lines.

proc find_inst {name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# Where the router finds a pin without an access point (DRT-1231), it stops
# in the middle of its first iteration. Routing again in the same session
# then starts from what the stopped run left: in the release run's antenna
# stage the second try began with 4,814 markers and ended at 1,539 (1,301
# shorts), the count at which the first had stopped. So the pin's net is
# written to the stage's access list and the stage stops; the make recipe of
# the stage (flow/flow.mk) starts it again, and the stage, which repeats
# itself exactly, routes the listed nets again whole from the first
# incremental route on.
proc access_list_file {} {
  return $::build/${::stage}_access_nets.txt
}

# the listed nets that the block holds
proc access_nets {} {
  set nets [dict create]
  if {![file exists [access_list_file]]} {
    return $nets
  }
  set file [open [access_list_file]]
  foreach name [split [string trim [read $file]] \n] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  close $file
  return $nets
}

# A kept wire that ends square on the edge of a router worker, inside a pin
# of its own net, brings that pin into the worker on the far side of the
# edge. Where none of the pin's access points lies in that worker,
# detailed_route stops with DRT-1231 (the RESET_B pins of sdfrbp flops in
# runs r23 to r25), so such nets are routed whole. The first iteration cuts
# the block into squares of 7 gcells from the grid origin, and later ones
# shift the squares by one to six gcells (run r25 stopped in the third), so
# every gcell edge counts.
proc edge_pin_nets {} {
  set grid [$::block getGCellGrid]
  lassign [$grid getGridPatternX 0] x_origin - x_step
  lassign [$grid getGridPatternY 0] y_origin - y_step
  set x_edge $x_step
  set y_edge $y_step
  set nets [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set ends {}
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        set on_x [expr {($x - $x_origin) % $x_edge == 0}]
        set on_y [expr {($y - $y_origin) % $y_edge == 0}]
        if {$extension == 0 && ($on_x || $on_y)} {
          lappend ends [list $x $y $layer $on_x]
        }
      }
    }
    foreach end $ends {
      lassign $end x y layer on_x
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] || ![pin_covers $iterm $layer $x $y]} continue
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set sides {}
        foreach access [$iterm getPrefAccessPoints] {
          lassign [$access getPoint] access_x access_y
          set offset [expr {$on_x ? $inst_x + $access_x - $x : $inst_y + $access_y - $y}]
          lappend sides [expr {$offset < 0 ? -1 : $offset > 0 ? 1 : 0}]
        }
        if {!(0 in $sides) && !(-1 in $sides && 1 in $sides)} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

# whether a pin shape of the instance on the layer holds the point
proc pin_covers {iterm layer_name x y} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] inst_x inst_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      if {$inst_x + $x0 <= $x && $x <= $inst_x + $x1 && $inst_y + $y0 <= $y && $y <= $inst_y + $y1} {
        return 1
      }
    }
  }
  return 0
}

proc route_touched {tag} {
  set ::route_report $::build/reports/${::stage}_drc_$tag.rpt
  set command [list detailed_route -output_drc $::route_report \
                 -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
  if {![catch {tee -variable log $command} message]} {
    # Markers left after the last iteration would fail the sign-off's
    # routing and DRC checks hours later, so the stage stops here.
    if {[router_markers] > 0} {
      error "detailed routing left [router_markers] markers, see $::route_report"
    }
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> name pin_name]} {
    error $message
  }
  set blocked [find_inst $name]
  if {$blocked eq "NULL"} {
    error "DRT-1231 on $name, which is no instance"
  }
  set net [[$blocked findITerm $pin_name] getNet]
  if {[dict exists [access_nets] [$net getName]]} {
    error "DRT-1231 on $name/$pin_name again, although its net [$net getName] was routed again whole"
  }
  set file [open [access_list_file] a]
  puts $file [$net getName]
  close $file
  # The recipe looks for this line in the stage's log.
  puts "access point retry: [$net getName] ($name/$pin_name) listed, the stage starts again"
  error "access point retry"
}

# markers left by the last routing
proc router_markers {} {
  set file [open $::route_report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Nets whose extracted resistors do not join all their pins, from a SPEF
proc spef_open_nets {spef_file} {
  set file [open $spef_file]
  set names [dict create]
  set opened {}
  set section {}
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set key [lindex $words 0]
    switch -- $key {
      *NAME_MAP { set section map; continue }
      *PORTS { set section ports; continue }
      *D_NET {
        set section net
        set net [lindex $words 1]
        set pins {}
        array unset parent
        continue
      }
      *CONN { set section conn; continue }
      *CAP { set section cap; continue }
      *RES { set section res; continue }
      *END {
        set roots {}
        foreach pin $pins {
          set node $pin
          while {[info exists parent($node)] && $parent($node) ne $node} {
            set node $parent($node)
          }
          lappend roots $node
        }
        if {[llength [lsort -unique $roots]] > 1} {
          lappend opened [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
        }
        set section {}
        continue
      }
    }
    switch -- $section {
      map {
        dict set names $key [lindex $words 1]
      }
      conn {
        if {$key in {*I *P}} {
          lappend pins [lindex $words 1]
        }
      }
      res {
        lassign $words id a b
        foreach node [list $a $b] {
          if {![info exists parent($node)]} {
            set parent($node) $node
          }
        }
        set root_a $a
        while {$parent($root_a) ne $root_a} { set root_a $parent($root_a) }
        set root_b $b
        while {$parent($root_b) ne $root_b} { set root_b $parent($root_b) }
        if {$root_a ne $root_b} {
          set parent($root_a) $root_b
        }
      }
    }
  }
  close $file
  return $opened
}

# Nets that the router left open, and nets with pins but no wire at all.
# Extraction splits wires, so it runs on a copy in a session of its own.
proc open_nets {} {
  set copy $::build/${::stage}_check
  write_db $copy.odb
  exec env EXTRACT_DB=$copy.odb EXTRACT_CORNER=$::env(TIMING_CORNER) EXTRACT_SPEF=$copy.spef \
    openroad -no_init -no_splash -exit flow/extract.tcl > $::build/logs/${::stage}_extract.log 2>@1
  set nets [dict create]
  foreach name [spef_open_nets $copy.spef] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "extraction names net $name, which is not in the block"
    }
    dict set nets [$net getName] $net
  }
  file delete $copy.odb $copy.spef
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The incremental router can leave nets open that it was not asked to route,
# mostly trunk and tap nets of the clock tree (four to seven after a round on
# run r10's database, and as many after its ECO setup pass), while it reports
# no marker. Each open net loses its wires and is routed again whole.
proc close_open_nets {round} {
  set attempt 0
  set reopened 0
  while {[dict size [set opened [open_nets]]]} {
    puts "$::reroute_tag: pass $round, open nets [dict keys $opened]"
    if {$attempt == 3} {
      error "[dict size $opened] nets still open after rerouting, such as [lrange [dict keys $opened] 0 4]"
    }
    global_route -start_incremental
    set opened [dict merge $opened [edge_pin_nets]]
    dict for {name net} $opened {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    route_touched ${round}_open_$attempt
    incr reopened [dict size $opened]
    incr attempt
  }
  return $reopened
}

