# ==============================================================================
#  clock_htree.tcl  Band trunks with a balanced H to the taps
# ==============================================================================

# Each band has a root and a trunk of its own. The trunk runs from the west
# column to its band and east along it to the middle of the strip, so that no
# clock wire crosses the macro row, and divides there with equal wire into
# eight taps: a stage to each side, then two levels of halving. Where the
# trunk branches, each branch gets a driver of its own beside the other.
# Every tap sees the same number of inverters, which must be even. The roots
# are buffers, whose small inputs keep the load on the block pin low, and so
# are the taps, whose small inputs keep the load of a crowded tap's extra
# drivers low.
set end_inverters [expr {3 + [string match *inv* [$root_master getName]] + [string match *inv* [$tap_master getName]]}]
foreach band {south north} {
  set y $band_y($band)
  # Each band has a root of its own beside the pin. One root for both bands
  # drove two 1.4 mm branches and seven trunk inputs, which it reached with a
  # slew of 1.2 ns at ss on run r14's extracted wires.
  set offset [expr {$y > $pin_y ? 5 : -5}]
  set net [trunk_stage clock_root_$band $root_x [expr {$pin_y + $offset * $dbu}] $port_net 1 $root_master]
  set path [distance $root_x $pin_y $core_middle $y]
  set repeaters [expr {int(ceil(double($path) / $spacing)) - 1}]
  if {($repeaters + $end_inverters) % 2} {
    incr repeaters
  }
  set drop [expr {abs($pin_y - $y)}]
  set direction [expr {$y > $pin_y ? 1 : -1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set along [expr {double($path) * $index / ($repeaters + 1)}]
    if {$along <= $drop} {
      set x $root_x
      set stage_y [expr {$pin_y + $direction * $along}]
    } else {
      set x [expr {$root_x + ($along - $drop)}]
      set stage_y $y
    }
    set net [trunk_stage clock_${band}_trunk_$index $x $stage_y $net $parallel]
  }

  foreach side {west east} sign {-1 1} {
    set level1_x [expr {$core_middle + $sign * $width / 4}]
    set root_side [trunk_stage clock_${band}_root_$side $core_middle $y $net $parallel]
    foreach sign2 {-1 1} index2 {0 1} {
      set level1 [trunk_stage clock_${band}_${side}_1_$index2 $level1_x $y $root_side]
      set level2_x [expr {$level1_x + $sign2 * $width / 8}]
      foreach sign3 {-1 1} index3 {0 1} {
        set level2 [trunk_stage clock_${band}_${side}_2_${index2}_$index3 $level2_x $y $level1]
        set tap_x [expr {$level2_x + $sign3 * $width / 16}]
        set tap_index [llength [lsearch -all -index 0 $taps $band]]
        set tap [trunk_stage clock_tap_${band}_$tap_index $tap_x $y $level2 1 $tap_master]
        lappend taps [list $band $tap_index $tap_x $y $tap]
      }
    }
  }
}
