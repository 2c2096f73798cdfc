# ==============================================================================
#  handoff_sdc.tcl  Hand-off constraints of one mode
# ==============================================================================

# The committed constraints find the reference register of each port budget
# with a procedure of the sign-off installation. The hand-off copy names the
# register instead, so that it stands alone.
set mode $::env(VIEW_MODE)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set ::env(FLOW_SDC) constraints/$mode.sdc
set stage_corners $corners
source flow/stage.tcl

foreach corner $corners {
  read_spef -corner $corner $build/handoff/stint_fde_$corner.spef
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Reference registers
# ------------------------------------------------------------------------------

set source [open $::env(FLOW_SDC)]
set lines [split [string trimright [read $source] \n] \n]
close $source

set references [dict create]
foreach line $lines {
  if {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]} $line -> name clock]} {
    lassign [at_mean_arrival $clock] - - - pin
    if {$pin eq ""} {
      error "$clock has no propagated arrival at any register"
    }
    set means {}
    foreach corner $corners {
      lappend means [mean_clock_arrival $clock $corner]
    }
    dict set references $name [list $clock [get_full_name $pin] $means]
  }
}
if {[dict size $references] == 0} {
  error "$::env(FLOW_SDC) sets no port budget against a mean arrival"
}

# ------------------------------------------------------------------------------
#  Hand-off copy
# ------------------------------------------------------------------------------

set table {}
lappend table "# The port budgets count from the clock arrival at a reference register,"
lappend table "# the one nearest the mean arrival of its clock at every corner. The mean"
lappend table "# arrival from the block pin is listed below in ns. A top that times these"
lappend table "# ports against the clock at the block pin adds it to each input delay and"
lappend table "# subtracts it from each output delay."
lappend table "#"
lappend table [format "#   %-9s %13s %13s %13s" clock {*}$corners]
dict for {name entry} $references {
  lassign $entry clock pin means
  lappend table [format "#   %-9s %13.3f %13.3f %13.3f" $clock {*}$means]
}
lappend table ""
lappend table "set_propagated_clock \[all_clocks\]"

set output {}
foreach line $lines {
  if {[regexp {^#  \S+\.sdc  } $line]} {
    lappend output $line
    lappend output "#  Written by flow/handoff_sdc.tcl from the routed block"
    continue
  }
  if {[string match "source *" $line]} {
    lappend output {*}$table
    continue
  }
  if {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]} $line -> name clock]} {
    set pin [lindex [dict get $references $name] 1]
    lappend output "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    continue
  }
  lappend output $line
}
set text [join $output \n]
if {[regexp -line {^.*(at_mean_arrival|^source ).*$} $text left]} {
  error "not resolved in the hand-off copy: $left"
}

set target [open $build/handoff/$mode.sdc w]
puts $target $text
close $target
