# ==============================================================================
#  abstract.tcl  Abstract view and netlist of the routed block
# ==============================================================================

source flow/stage.tcl

# ------------------------------------------------------------------------------
#  Clock pins
# ------------------------------------------------------------------------------

foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if {[$pin is_top_level_port]} {
      [$block findBTerm [get_full_name $pin]] setSigType CLOCK
    }
  }
}

write_abstract_lef -bloat_occupied_layers $build/stint_fde.lef

# ------------------------------------------------------------------------------
#  Antenna areas of the cell pins
# ------------------------------------------------------------------------------

# The abstract carries no antenna areas, so the top's antenna check would
# see no gate behind any pin and no diode or driver. Each pin gets the gate
# and diffusion areas of the cell pins on its net inside the block, from the
# cells' LEF. An unused input gets neither.
set gate_area [dict create]
set diff_area [dict create]
set lef_files [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
foreach macro $::env(FLOW_MACROS) {
  lappend lef_files $::env(FLOW_VIEWS)/$macro.lef
}
foreach lef_file $lef_files {
  set stream [open $lef_file]
  set macro ""
  set pin ""
  while {[gets $stream line] >= 0} {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set gate_area $macro/$pin $area
    }
    if {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} {
      dict set diff_area $macro/$pin $area
    }
  }
  close $stream
}

set pin_areas [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  set gate 0.0
  set diff 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $gate_area $key]} {
      set gate [expr {$gate + [dict get $gate_area $key]}]
    }
    if {[dict exists $diff_area $key]} {
      set diff [expr {$diff + [dict get $diff_area $key]}]
    }
  }
  if {$gate > 0 || $diff > 0} {
    dict set pin_areas [$bterm getName] [list $gate $diff]
  }
}
if {[dict size $pin_areas] == 0} {
  error "no pin reaches a cell pin with an antenna area"
}

# ------------------------------------------------------------------------------
#  Edited abstract
# ------------------------------------------------------------------------------

# met5 holds only the supply straps, which are pins of the abstract. An
# obstruction over the whole layer would cover those pins, so it is dropped.
set stream [open $build/stint_fde.lef]
set lines [split [read $stream] \n]
close $stream
set output {}
set pin ""
set in_obstruction 0
set skip_layer 0
foreach line $lines {
  regexp {^  PIN (\S+)} $line -> pin
  if {[regexp {^  OBS} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^  END} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
    set skip_layer [expr {$layer eq "met5"}]
  }
  if {$in_obstruction && $skip_layer} continue
  lappend output $line
  if {[regexp {^    USE } $line] && [dict exists $pin_areas $pin]} {
    lassign [dict get $pin_areas $pin] gate diff
    if {$gate > 0} {
      lappend output [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
      lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
  }
}
set stream [open $build/stint_fde.lef w]
puts -nonewline $stream [join $output \n]
close $stream

# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------

# Fill, decap and tap cells have no function, and the fill and tap cells no
# Liberty view, so the hand-off netlist leaves them out.
write_verilog -remove_cells [list {*}$::env(FILL_CELLS) {*}$::env(FINAL_FILL_CELLS) sky130_fd_sc_hd__tapvpwrvgnd_1] \
  $build/stint_fde.v
