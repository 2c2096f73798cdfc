# ==============================================================================
#  clock_spine.tcl  Band roots and spines with taps on stubs
# ==============================================================================

# Each band has a root of buffers side by side beside the pin and one straight
# spine along the band's centre line to its farthest tap. The spine's stages
# are inverters side by side, evenly spaced, and no stage drives a split. The
# eight taps of a band stand on the spine's line, so that each joins it by a
# short stub. A tap behind an odd number of spine stages gets an inverter of
# its own ahead of it. The last stage stands just short of the last few taps,
# which see an even number of stages and need no such inverter, since the
# taps farthest from the pin set the latency of every other.
set stage_count $::env(CLOCK_SPINE_STAGES)
if {$stage_count % 2} {
  error "CLOCK_SPINE_STAGES is $stage_count: the farthest tap must see an even number of spine stages"
}
set polarity_master [[ord::get_db] findMaster $::env(CLOCK_POLARITY_CELL)]
set end_gap [expr {round($::env(CLOCK_SPINE_END_GAP) * $dbu)}]

# taps at the middle of eight equal parts of the core's width
set tap_pitch [expr {double($width) / 8}]
set tap_xs {}
for {set index 0} {$index < 8} {incr index} {
  lappend tap_xs [expr {round([$core xMin] + $tap_pitch * ($index + 0.5))}]
}

foreach band {south north} {
  set y $band_y($band)
  set offset [expr {$y > $pin_y ? 5 : -5}]
  set root_net [trunk_stage clock_root_$band $root_x [expr {$pin_y + $offset * $dbu}] $port_net \
                  $::env(CLOCK_ROOT_PARALLEL) $root_master]

  # stages along the path from the root, north or south first, then east
  set drop [expr {abs($pin_y - $y)}]
  set direction [expr {$y > $pin_y ? 1 : -1}]
  set last_along [expr {$drop + [lindex $tap_xs end-[expr {$::env(CLOCK_SPINE_LAST_TAPS) - 1}]] - $root_x}]
  set step [expr {double($last_along - $end_gap) / $stage_count}]
  set segments [list [list 0 $root_net]]
  set net $root_net
  for {set index 1} {$index <= $stage_count} {incr index} {
    set along [expr {$step * $index}]
    if {$along <= $drop} {
      set x $root_x
      set stage_y [expr {$pin_y + $direction * $along}]
    } else {
      set x [expr {$root_x + $along - $drop}]
      set stage_y $y
    }
    set net [trunk_stage clock_${band}_spine_$index $x $stage_y $net $parallel]
    lappend segments [list $along $net]
  }

  # each tap on the spine net that passes it
  for {set tap_index 0} {$tap_index < 8} {incr tap_index} {
    set tap_x [lindex $tap_xs $tap_index]
    set along [expr {$drop + $tap_x - $root_x}]
    set segment 0
    for {set index 1} {$index <= $stage_count} {incr index} {
      if {[lindex $segments $index 0] < $along} {
        set segment $index
      }
    }
    set input [lindex $segments $segment 1]
    if {$segment % 2} {
      set polarity_x [expr {$tap_x - [$polarity_master getWidth] - [$tap_master getWidth]}]
      set input [trunk_stage clock_tap_${band}_${tap_index}_polarity $polarity_x $y $input 1 $polarity_master]
    }
    set tap [trunk_stage clock_tap_${band}_$tap_index $tap_x $y $input 1 $tap_master]
    lappend taps [list $band $tap_index $tap_x $y $tap]
    puts "tap $band $tap_index: spine segment $segment, [format %.0f [expr {double($along) / $dbu}]] um from the root"
  }
  set spine_root($band) $root_net
}

# In scan mode the hclk mux takes clk_smp from a tap of its own on the root
# net of its band. The tap padding brings that tap to the arrival of the
# others, so that the mux and the hclk tree stand where a branch gate and its
# leaves stand elsewhere, and the hclk registers join the balance of scan
# mode. In functional mode the mux passes hclk from its own pin.
set hclk_mux [$block findInst u_clocks.u_hclk_mux.u_cell]
lassign [$hclk_mux getLocation] mux_x mux_y
set mux_band [expr {$mux_y > $row_middle ? "north" : "south"}]
set hclk_tap_net [trunk_stage clock_tap_hclk $mux_x $mux_y $spine_root($mux_band) 1 $tap_master]
