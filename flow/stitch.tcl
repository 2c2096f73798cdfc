# ==============================================================================
#  stitch.tcl  Scan chains stitched by location
# ==============================================================================

source flow/stage.tcl

# ------------------------------------------------------------------------------
#  Scan flops by clock branch
# ------------------------------------------------------------------------------

set branches {clk_smp clk_eq clk_blk hclk_int}
foreach branch $branches {
  set flops($branch) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set branch [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  if {$branch ni $branches} {
    error "scan flop [$inst getName] is clocked by '$branch', not by one of $branches"
  }
  lappend flops($branch) $inst
}

# ------------------------------------------------------------------------------
#  Order by location
# ------------------------------------------------------------------------------

# The macro row splits the core into a south and a north band. Each branch is
# walked along the south band from west to east and back along the north band,
# in columns whose direction alternates.
set row_low  1e12
set row_high -1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set row_low  [expr {min($row_low,  [[$inst getBBox] yMin])}]
  set row_high [expr {max($row_high, [[$inst getBBox] yMax])}]
}
set row_middle [expr {($row_low + $row_high) / 2}]
set column [expr {round($::env(SCAN_COLUMN) * $dbu)}]

proc walk_key {inst} {
  lassign [$inst getLocation] x y
  set north [expr {$y > $::row_middle}]
  set index [expr {$x / $::column}]
  if {$north} {
    set index [expr {1000000 - $index}]
  }
  set upward [expr {($index % 2) == $north}]
  return [list $north $index [expr {$upward ? $y : -$y}]]
}

proc walk {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[walk_key $inst] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

# ------------------------------------------------------------------------------
#  Chains
# ------------------------------------------------------------------------------

# The hclk registers take the last chain alone. The others are cut into equal
# pieces of one list ordered by branch, so that a chain changes branch at most
# twice.
set shared {}
foreach branch {clk_smp clk_eq clk_blk} {
  lappend shared {*}[walk $flops($branch)]
}
set chain_count $::env(SCAN_CHAINS)
set shared_chains [expr {$chain_count - 1}]
set chain_length [expr {([llength $shared] + $shared_chains - 1) / $shared_chains}]
for {set index 0} {$index < $shared_chains} {incr index} {
  set chains($index) [lrange $shared [expr {$index * $chain_length}] [expr {($index + 1) * $chain_length - 1}]]
}
set chains($shared_chains) [walk $flops(hclk_int)]

# ------------------------------------------------------------------------------
#  Stitching
# ------------------------------------------------------------------------------

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block scan_q_[$inst getName]]
    $q connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A lockup latch, open while the launching branch's clock is low, joins two
# branches so that the later-clocked one cannot take the bit a cycle early.
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set report [open $build/reports/scan_chains.rpt w]
puts $report [format "%-6s %-12s %-12s %6s %8s  %s" chain scan_in scan_out flops latches branches]
for {set index 0} {$index < $chain_count} {incr index} {
  set previous_net [[$block findBTerm scan_in\[$index\]] getNet]
  set previous_branch ""
  set latches 0
  set visited {}
  foreach inst $chains($index) {
    set branch [[[$inst findITerm CLK] getNet] getName]
    if {$previous_branch ne "" && $branch ne $previous_branch} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$latches]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [$block findNet $previous_branch]
      set previous_net [odb::dbNet_create $block scan_lockup_${index}_${latches}_q]
      [$latch findITerm Q] connect $previous_net
      incr latches
    }
    if {$branch ni $visited} {
      lappend visited $branch
    }
    reconnect [$inst findITerm SCD] $previous_net
    set previous_net [output_net $inst]
    set previous_branch $branch
  }

  # The RTL ties scan_out low. The port buffer now takes the last flop and
  # the tie cell goes once nothing else uses it.
  set port_net [[$block findBTerm scan_out\[$index\]] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_out\[$index\] has no driver"
  }
  set tie_net [[[$driver getInst] findITerm A] getNet]
  reconnect [[$driver getInst] findITerm A] $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match *conb* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] was driven through [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $report [format "%-6d %-12s %-12s %6d %8d  %s" $index scan_in\[$index\] scan_out\[$index\] \
    [llength $chains($index)] $latches [join $visited " "]]
}
close $report

# The scan inputs had no load when the ports were buffered
for {set index 0} {$index < $chain_count} {incr index} {
  set port scan_in\[$index\]
  set name input_scan_in_$index
  set port_net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$port_net getName] -buffer_name $name -net_name ${name}_net
  # insert_buffer numbers the names that it is given
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  [[$buffer findITerm X] getNet] rename ${name}_net
  $buffer rename $name
}

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

set stitched 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[$scan_data getNet] eq [[$inst findITerm Q] getNet]} {
    error "scan flop [$inst getName] still shifts its own output"
  }
  incr stitched
}
puts "stitched $stitched scan flops into $chain_count chains"

global_connect
check_supplies
check_constraints

write_verilog $build/stitch.v
save_stage
