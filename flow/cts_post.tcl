# After the clock tree: SRAMs on the register tree, the SDC again against the built tree, and timing
# repair at both corners

global mce_sram_clocks
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each SRAM takes the leaf net of the nearest register that shared its clock. Its pins are on one edge,
# so distance counts from the middle of that edge's side of the macro.
foreach entry $mce_sram_clocks {
  lassign $entry name old_net peers
  set sram [$block findInst $name]
  lassign [centre $sram] x y
  set best ""
  set best_distance 1e30
  foreach peer $peers {
    set flop [$block findInst $peer]
    if {$flop eq "NULL"} continue
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set net [$block findNet $old_net]
    puts "cts_post.tcl: warning: $name had no register on its clock net and goes back to $old_net"
  } else {
    set net [[$best findITerm CLK] getNet]
    puts [format "cts_post.tcl: %-26s on %s with %s, %.1f um away" $name [$net getName] [$best getName] \
      [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
  }
  [$sram findITerm clk] connect $net
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(MCE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts_post.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts_post.tcl: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
