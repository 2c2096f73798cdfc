# ==============================================================================
#  clock_tree.tcl  Clock trunk, branch gates and local trees
# ==============================================================================

source flow/stage.tcl
source flow/tree_rc.tcl
source flow/clock_branches.tcl

# The fitted clock wire figures of flow/tree_rc.tcl cover the detours of an
# H tree's routes. A spine is one straight met3 run of minimum width, like
# the signal nets that run r11 extracted at 288 to 318 ohm/mm and 0.17 to
# 0.23 pF/mm. Padding the near taps to the far ones on the slower figures
# would leave them late once routed, and the balance on extracted wires can
# only add delay, so the spine's tree is built on these figures.
if {$::env(CLOCK_TREE_SHAPE) eq "spine"} {
  set_wire_rc -clock -resistance [lindex $::env(CLOCK_SPINE_WIRE) 0] -capacitance [lindex $::env(CLOCK_SPINE_WIRE) 1]
}

set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------------------
#  Geometry
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set row_low  1e12
set row_high -1e12
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_low  [expr {min($row_low,  [$box yMin])}]
  set row_high [expr {max($row_high, [$box yMax])}]
  lappend macros [list [$box xMin] [$box xMax]]
}
set row_middle [expr {($row_low + $row_high) / 2}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set width [expr {[$core dx]}]
set band_y(south) [expr {([$core yMin] + $row_low) / 2}]
set band_y(north) [expr {($row_high + [$core yMax]) / 2}]

# ------------------------------------------------------------------------------
#  Trunk
# ------------------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set spacing [expr {round($::env(CLOCK_TRUNK_SPACING) * $dbu)}]
set trunk_nets {}

# A long stage is several inverters side by side on one input and one output
# net. The trunk's delay is set by the drivers, not by the wire, so parallel
# cells cut the delay of each millimetre where a wider wire would only add
# capacitance.
proc trunk_stage {name x y input {count 1} {master ""}} {
  if {$master eq ""} {
    set master $::trunk_master
  }
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  for {set index 0} {$index < $count} {incr index} {
    set inst_name [expr {$index ? "${name}_parallel_$index" : $name}]
    set inst [odb::dbInst_create $::block $master $inst_name]
    set offset [expr {$index * [$master getWidth]}]
    $inst setLocation [expr {int($x) + $offset}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
  }
  lappend ::trunk_nets $output
  return $output
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# The port net keeps only the root stage, which stands beside the pin.
set port_net [[$block findBTerm clk_smp] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set pin_x [[[$block findBTerm clk_smp] getBBox] xMax]
set pin_y [[[$block findBTerm clk_smp] getBBox] yCenter]
set root_x [expr {$pin_x + 30 * $dbu}]

set parallel $::env(CLOCK_TRUNK_PARALLEL)
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set taps {}

# The trunk of each band is built to the shape that the settings name, and
# gives the list of taps.
source flow/clock_$::env(CLOCK_TREE_SHAPE).tcl

# ------------------------------------------------------------------------------
#  Sinks to taps
# ------------------------------------------------------------------------------

# Each sink joins the tap of its band that is nearest along the strip.
proc nearest_tap {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set band [expr {$y > $::row_middle ? "north" : "south"}]
  set best ""
  foreach entry $::taps {
    lassign $entry tap_band tap_index tap_x
    if {$tap_band ne $band} continue
    if {$best eq "" || abs($tap_x - $x) < $best_distance} {
      set best $tap_index
      set best_distance [expr {abs($tap_x - $x)}]
    }
  }
  return [list $band $best]
}

# The SRAMs get branches of their own. Behind a gate that also feeds flops,
# the tree builder puts them on a separate subtree with one more level, and
# that branch then set the latency for every other.
proc sink_kind {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] ? "macros" : "flops"}]
}

set gates(clk_eq)  [$block findInst u_clocks.u_gate_eq.u_cell]
set gates(clk_blk) [$block findInst u_clocks.u_gate_blk.u_cell]
# The hclk mux takes clk_smp from the input of its tap, ahead of the delay
# cells that balance it in scan mode. Behind the mux the hclk tree is deeper
# than a branch's gate and leaf, and its registers came out last in scan mode
# when the mux hung on the tap's output.
set hclk_mux [$block findInst u_clocks.u_hclk_mux.u_cell]
set groups [dict create]
foreach iterm $sinks {
  if {[$iterm getInst] in [list $gates(clk_eq) $gates(clk_blk)]} continue
  if {[$iterm getInst] eq $hclk_mux && [info exists hclk_tap_net]} {
    $iterm connect $hclk_tap_net
    continue
  }
  if {[$iterm getInst] eq $hclk_mux} {
    lassign [nearest_tap $iterm] band tap_index
    foreach entry $taps {
      if {[lindex $entry 0] eq $band && [lindex $entry 1] == $tap_index} {
        set tap [[[lindex $entry 4] getFirstOutput] getInst]
        $iterm connect [[$tap findITerm A] getNet]
      }
    }
    continue
  }
  dict lappend groups [list clk_smp {*}[nearest_tap $iterm] [sink_kind $iterm]] $iterm
}
foreach clock {clk_eq clk_blk} {
  if {$gates($clock) eq "NULL"} {
    error "no clock gate for $clock"
  }
  set divided_net [[$gates($clock) findITerm GCLK] getNet]
  foreach iterm [$divided_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    dict lappend groups [list $clock {*}[nearest_tap $iterm] [sink_kind $iterm]] $iterm
  }
}

# ------------------------------------------------------------------------------
#  Branch gates
# ------------------------------------------------------------------------------

# Every register sits behind one gate cell fed by its tap, so that all three
# clocks see the same insertion. A divided clock's gate is cloned for each
# group of its registers and keeps the enable of the original. Free clk_smp
# groups get the same cell with its enable tied high. A large group is
# halved into compact parts, so that no gate drives a long wire.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set tie_master  [[ord::get_db] findMaster $::env(CLOCK_TIE_CELL)]
set test_net [[$gates(clk_eq) findITerm SCE] getNet]
set gate_nets {}
set branch_gates {}
set used_original {}

proc sink_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Halves along the wider side until no part holds more than the limit or
# spans more than the given width and height together (um).
proc clusters {members limit span} {
  set points [lmap iterm $members {list $iterm {*}[sink_xy $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= 1
      || ([llength $members] <= $limit && $span_x + $span_y <= $span * $::dbu)} {
    return [list $members]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 $half-1] $limit $span] \
            [clusters [lrange $sorted $half end] $limit $span]]
}

foreach entry $taps {
  lassign $entry band tap_index tap_x tap_y tap_net
  foreach {clock kind} {clk_smp flops clk_smp macros clk_eq flops clk_eq macros clk_blk flops clk_blk macros} {
    set key [list $clock $band $tap_index $kind]
    if {![dict exists $groups $key]} continue
    set slices [clusters [dict get $groups $key] $::env(CLOCK_GROUP_LIMIT) $::env(CLOCK_GROUP_SPAN)]
    for {set slice 0} {$slice < [llength $slices]} {incr slice} {
      set slice_members [lindex $slices $slice]
      set suffix ${band}_${tap_index}_$slice
      if {$kind eq "macros"} {
        set suffix ${band}_${tap_index}_macros_$slice
      }
      if {$clock eq "clk_smp"} {
        set gate [odb::dbInst_create $block $gate_master clock_free_$suffix]
        set tie [odb::dbInst_create $block $tie_master clock_free_${suffix}_tie]
        set enable [odb::dbNet_create $block clock_free_${suffix}_enable]
        [$tie findITerm HI] connect $enable
        [$gate findITerm GATE] connect $enable
        [$gate findITerm SCE] connect $test_net
        set output [odb::dbNet_create $block clock_free_${suffix}_net]
      } elseif {$clock ni $used_original} {
        set tie ""
        set gate $gates($clock)
        lappend used_original $clock
        set output [[$gate findITerm GCLK] getNet]
        [$gate findITerm CLK] disconnect
      } else {
        set tie ""
        set original $gates($clock)
        set gate [odb::dbInst_create $block $gate_master [$original getName]_$suffix]
        [$gate findITerm GATE] connect [[$original findITerm GATE] getNet]
        [$gate findITerm SCE] connect [[$original findITerm SCE] getNet]
        set output [odb::dbNet_create $block ${clock}_$suffix]
      }

      # the gate stands at the middle of its registers
      set sum_x 0
      set sum_y 0
      foreach iterm $slice_members {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
      }
      set gate_x [expr {$sum_x / [llength $slice_members]}]
      set gate_y [expr {$sum_y / [llength $slice_members]}]
      foreach cell [list $gate {*}$tie] {
        $cell setLocation $gate_x $gate_y
        $cell setPlacementStatus PLACED
      }

      [$gate findITerm CLK] connect $tap_net
      if {[[$gate findITerm GCLK] getNet] eq "NULL"} {
        [$gate findITerm GCLK] connect $output
      }
      $output setSigType CLOCK
      foreach iterm $slice_members {
        $iterm connect $output
      }
      lappend gate_nets [$output getName]
      lappend branch_gates $gate
    }
  }
}
foreach clock {clk_eq clk_blk} {
  if {$clock ni $used_original} {
    error "no register of $clock found a tap"
  }
}

# ------------------------------------------------------------------------------
#  Tap drivers
# ------------------------------------------------------------------------------

# Where the registers crowd, one tap serves thirty gates or more, and its
# branches came out half a nanosecond late. The gates of such a tap are split
# into compact parts, each with a driver of its own beside the tap.
foreach entry $taps {
  set tap_net [lindex $entry 4]
  set tap [[$tap_net getFirstOutput] getInst]
  set tap_input [[$tap findITerm A] getNet]
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $::env(CLOCK_TAP_LOADS)} continue
  set parts [clusters $loads $::env(CLOCK_TAP_LOADS) $::env(CLOCK_GROUP_SPAN)]
  lassign [$tap getLocation] tap_x tap_y
  for {set part 1} {$part < [llength $parts]} {incr part} {
    set output [trunk_stage [$tap getName]_$part $tap_x $tap_y $tap_input 1 $tap_master]
    foreach iterm [lindex $parts $part] {
      $iterm disconnect
      $iterm connect $output
    }
  }
}

# ------------------------------------------------------------------------------
#  Leaf buffers
# ------------------------------------------------------------------------------

# Each gate drives its registers through one level of leaf buffers, each at
# the middle of a compact cluster. The tree builder puts a root buffer under
# every gate and two or three levels in all, and the deepest branch then sets
# the latency of every other.
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]

set leaf_count 0
foreach gate $branch_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend members $iterm
  }
  if {![llength $members]} continue
  # A gate into eight leaves took 0.7 ns at ss and one into two 0.39 ns, so
  # a spread group is split by count alone rather than into more leaves.
  set leaf_clusters [clusters $members $::env(CLOCK_LEAF_SIZE) $::env(CLOCK_LEAF_SPAN)]
  if {[llength $leaf_clusters] > $::env(CLOCK_GATE_LEAVES)} {
    set size [expr {int(ceil(double([llength $members]) / $::env(CLOCK_GATE_LEAVES)))}]
    set leaf_clusters [clusters $members $size 1e9]
  }
  foreach cluster $leaf_clusters {
    set name clock_leaf_$leaf_count
    incr leaf_count
    set leaf [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [sink_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $leaf setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $gate_net
    [$leaf findITerm X] connect $leaf_net
  }
}
puts "leaf buffers $leaf_count"

global_connect

# ------------------------------------------------------------------------------
#  Trunk drive
# ------------------------------------------------------------------------------

# Each stage gets inverters side by side until its output slew at the slow
# corner is within the target, so that no stage's load sets the delay.
set_propagated_clock [all_clocks]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set widened 0
  foreach net $trunk_nets {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] >= $::env(CLOCK_TRUNK_LIMIT)} continue
    set first [lindex $drivers 0]
    set pin [get_pins -of_objects [get_cells [$first getName]] -filter "direction == output"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::env(CLOCK_TRUNK_SLEW)} continue
    set name [$first getName]
    set master [$first getMaster]
    set inst [odb::dbInst_create $block $master ${name}_parallel_[llength $drivers]]
    lassign [$first getLocation] x y
    $inst setLocation [expr {$x + [llength $drivers] * [$master getWidth]}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [[$first findITerm A] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    incr widened
  }
  puts "trunk drive round $round: $widened stages widened"
  if {!$widened} break
}
global_connect
# ------------------------------------------------------------------------------
#  Legal trunk
# ------------------------------------------------------------------------------

# conb_1 beside some cells breaks npc.2 once legalized
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# An H trunk routes with double width and spacing on met3 and met4. A spine
# routes without the rule: its first full run (run r22) stopped twice in the
# incremental global routes of the timing repair with an edge usage of 65535
# and 65534 (GRT-0229, GRT-0228), once with the rule on and once with it
# taken off after the first route, and the extraction gives the wider wire
# no lower resistance (run r11).
if {$::env(CLOCK_TREE_SHAPE) ne "spine"} {
  create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# ------------------------------------------------------------------------------
#  hclk tree
# ------------------------------------------------------------------------------

set hclk_net [[[$block findInst u_clocks.u_hclk_mux.u_cell] findITerm X] getNet]
clock_tree_synthesis -clk_nets [list [$hclk_net getName]] \
  -buf_list $::env(CLOCK_TREE_BUFFERS) -root_buf [lindex $::env(CLOCK_TREE_BUFFERS) end] \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -apply_ndr none -repair_clock_nets

# ------------------------------------------------------------------------------
#  Tap padding
# ------------------------------------------------------------------------------

# A branch is a gate's clock input with the flops below it. In scan mode the
# hclk registers take clk_smp through the mux, so its test input is a branch
# too.
set_propagated_clock [all_clocks]

set branches {}
foreach gate $branch_gates {
  set flops [flops_below [[$gate findITerm GCLK] getNet]]
  if {[llength $flops]} {
    lappend branches [list [$gate getName]/CLK $flops]
  }
}
lappend branches [list [$hclk_mux getName]/A1 [flops_below [[$hclk_mux findITerm X] getNet]]]

# On a spine the near taps arrive up to a nanosecond before the far ones.
# Each tap is delayed by clock buffers, inverter pairs that track the spine's
# inverters from ss to ff, ahead of all its drivers, until its latest branch
# is within a buffer's delay of the latest branch of the tree before padding.
# A round adds one buffer to each tap still short by more than the delay
# that its last buffer added, or by the nominal delay before its first. In
# run r22 a target taken again each round chased the padding up from 3.112
# to 3.719 ns, since a first buffer into a tap's drivers, behind a slow spine
# stub, took over 0.4 ns.
proc tap_of {input} {
  regexp {^(.*)/([^/]+)$} $input -> inst_name pin_name
  set iterm [[$::block findInst $inst_name] findITerm $pin_name]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {![regexp {^clock_tap_((north|south)_[0-9]+|hclk)} [$driver getName] -> key]} {
    error "branch $input is driven by [$driver getName], not by a tap"
  }
  return $key
}

# the tap's drivers on a net: the tap, its extra drivers and their parallel
# cells
proc tap_drivers {net key} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp "^clock_tap_${key}(_\[0-9\]+)?(_parallel_\[0-9\]+)?\$" [[$iterm getInst] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# A tap's chain starts at its spine stub, and new buffers go in at that end.
proc pad_stage {key} {
  set tap [$::block findInst clock_tap_$key]
  set polarity [$::block findInst clock_tap_${key}_polarity]
  set index 0
  while {[$::block findInst clock_pad_${key}_$index] ne "NULL"} {
    incr index
  }
  if {$index > 0} {
    set head [list [[$::block findInst clock_pad_${key}_[expr {$index - 1}]] findITerm A]]
  } elseif {$polarity ne "NULL"} {
    set head [list [$polarity findITerm A]]
  } else {
    set head [tap_drivers [[$tap findITerm A] getNet] $key]
  }
  set input [[lindex $head 0] getNet]
  lassign [$tap getLocation] x y
  set name clock_pad_${key}_$index
  set inst [odb::dbInst_create $::block $::pad_master $name]
  $inst setLocation [expr {$x - ($index + 1) * [$::pad_master getWidth]}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach iterm $head {
    $iterm disconnect
    $iterm connect $output
  }
}

if {$::env(CLOCK_TREE_SHAPE) eq "spine"} {
  set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
  set pad_delay $::env(CLOCK_PAD_DELAY)
  set branch_tap [dict create]
  foreach branch $branches {
    dict set branch_tap [lindex $branch 0] [tap_of [lindex $branch 0]]
  }
  set step [dict create]
  set previous [dict create]
  for {set round 0} {$round < $::env(CLOCK_PAD_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set means [branch_latencies $branches $hclk_mux mean]
    if {$round == 0} {
      set target [balance_target $means]
    }
    set latest [dict create]
    foreach entry $means {
      lassign $entry input mean
      set key [dict get $branch_tap $input]
      if {![dict exists $latest $key] || $mean > [dict get $latest $key]} {
        dict set latest $key $mean
      }
    }
    set added 0
    dict for {key mean} $latest {
      if {$round == 0} {
        puts [format "tap %-10s latest branch %6.3f ns" $key $mean]
      }
      if {[dict exists $previous $key]} {
        dict set step $key [expr {max($mean - [dict get $previous $key], $::env(CLOCK_PAD_LEAST))}]
        dict unset previous $key
      }
      set delay [expr {[dict exists $step $key] ? [dict get $step $key] : $pad_delay}]
      if {$target - $mean >= $delay} {
        pad_stage $key
        dict set previous $key $mean
        incr added
      }
    }
    puts "padding round $round: target [format %.3f $target] ns, $added buffers"
    if {!$added} break
  }
  global_connect
}

# ------------------------------------------------------------------------------
#  Balance
# ------------------------------------------------------------------------------

# The local trees differ in depth, and the tree builder does not balance them
# against each other. Delay cells ahead of each branch gate bring the latest
# register of every branch up to that of the slowest branch, held to
# CLOCK_TREE_LIMIT from the pin, and on a spine take up what the tap padding
# leaves. The mux's test input is delayed in the same way, which leaves
# functional mode untouched.
#
# The branches are timed on the fitted clock wire figures, not on the
# spine's. On run r23's tree the latest register of every branch came out
# within -0.22 to +0.15 ns of the fitted estimate once extracted at ss, and
# within -0.22 to +0.19 ns of the spine's. The limit leaves room for that
# spread below the limit of the balance on extracted wires, which can only
# add delay.
source flow/tree_rc.tcl
set added 0
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set latencies [branch_latencies $branches $hclk_mux]
  if {$round == 0} {
    set target [balance_target $latencies $::env(CLOCK_TREE_LIMIT)]
    report_branches $latencies
  }
  set inserted [balance_round $latencies $target clock_delay $::env(CLOCK_DELAY_CELLS)]
  set spread [expr {$target - [tcl::mathfunc::min {*}[lmap entry $latencies {lindex $entry 1}]]}]
  puts "balance round $round: target [format %.3f [expr {$target - [pin_arrival_ns]}]] ns from the pin, widest deficit [format %.3f $spread] ns, $inserted delay cells"
  if {!$inserted} break
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

global_connect
check_supplies 1

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup > $build/reports/clock_tree_skew.rpt
report_clock_min_period > $build/reports/clock_tree_period.rpt
set clock_cells 0
foreach inst [$block getInsts] {
  if {[string match clock* [$inst getName]] || [string match clkbuf* [$inst getName]]} {
    incr clock_cells
  }
}
set most_leaves 0
foreach gate $branch_gates {
  set leaves 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[string match clock_leaf_* [[$iterm getInst] getName]]} {
      incr leaves
    }
  }
  set most_leaves [expr {max($most_leaves, $leaves)}]
}
puts "trunk stages [llength $trunk_nets], gate nets [llength $gate_nets], clock cells $clock_cells, at most $most_leaves leaves on a gate"

save_stage
