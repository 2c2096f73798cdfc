# ==============================================================================
#  scan.tcl  Scan flop replacement
# ==============================================================================

source flow/stage.tcl

# The first stage of each synchronizer stays a plain flop, so that no chain
# passes through it.
set plain {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  foreach pattern $::env(SCAN_PLAIN) {
    if {[string match $pattern [$inst getName]]} {
      lappend plain $inst
    }
  }
}
if {![llength $plain]} {
  error "SCAN_PLAIN matches no synchronizer stage"
}
foreach inst $plain {
  $inst setDoNotTouch 1
}
scan_replace
foreach inst $plain {
  $inst setDoNotTouch 0
}

# Until the chains are stitched after global placement, every scan flop takes
# scan_en on its enable and shifts its own output, so that no scan pin floats.
set enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [[$inst getMaster] isBlock]} continue
  [$inst findITerm SCE] connect $enable
  $scan_data connect [[$inst findITerm Q] getNet]
}

global_connect
check_supplies

# count of flops by kind
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match *dlclkp* [$master getName]]} continue
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } else {
    incr plain_flops
  }
}
puts "scan flops $scan_flops, plain flops $plain_flops"
if {$plain_flops != [llength $plain]} {
  error "[expr {$plain_flops - [llength $plain]}] flops left without a scan equivalent"
}

save_stage
