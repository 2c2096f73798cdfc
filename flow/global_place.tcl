# ==============================================================================
#  global_place.tcl  Port buffers and global placement
# ==============================================================================

source flow/stage.tcl

# every endpoint of the scan netlist constrained
check_constraints
check_macros
check_supplies

set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------------------
#  Port buffers
# ------------------------------------------------------------------------------

buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports skips inputs under case analysis
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name input_$port
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

# conb_1 beside some cells breaks npc.2 once legalized
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]

# The scan enables leave their nets while the cells are placed. The nets are
# constant in this mode, but each resize of a scan flop in the timing-driven
# passes rebuilt the Steiner tree and parasitics of the 10,711-pin scan_en
# net, so that repair_design took 1,452 of the stage's 2,955 s at 3 threads
# (237 s with the pins off).
set scan_enables {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
  lappend scan_enables [$inst getName] [[$enable getNet] getName]
}
set enable_nets [lsort -unique [lmap {name net} $scan_enables {set net}]]
foreach {name net} $scan_enables {
  [[$block findInst $name] findITerm SCE] disconnect
}
foreach name $enable_nets {
  set net [$block findNet $name]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# CI turns timing-driven mode off in its own build, because its checks judge
# no slack and the timing-driven passes take most of the stage.
if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -density $::env(PLACE_DENSITY) -timing_driven
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

# scan enables back
foreach name $enable_nets {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
foreach {name net_name} $scan_enables {
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "scan flop $name or net $net_name lost during placement"
  }
  [$inst findITerm SCE] connect $net
}

report_stage
save_stage
