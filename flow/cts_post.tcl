# After the clock tree: SRAMs on the register tree, the SDC again against the built tree, and timing
# repair at both corners

global mce_sram_clocks
set block [ord::get_db_block]
set ::mce_sram_buffers 0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each SRAM gets a buffer of its own beside the nearest register that shared its clock, fed from the
# net that feeds that register's leaf buffer. Hung on the leaf net itself, an SRAM came 30 to 68 ps
# after the registers' mean with up to 172 ps of slew at its pin (run p5).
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
    puts "cts_post.tcl: warning: $name had no register on its clock net and goes back to $old_net"
    [$sram findITerm clk] connect [$block findNet $old_net]
    continue
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    puts "cts_post.tcl: warning: $name hangs on [$leaf getName], whose driver is no buffer"
    [$sram findITerm clk] connect $leaf
    continue
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_[incr ::mce_sram_buffers]"]
  set net [odb::dbNet_create $block "clknet_sram_$::mce_sram_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  set box [$best getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "cts_post.tcl: %-26s on %s from %s, beside %s (%.1f um)" $name [$buffer getName] [$feed getName] \
    [$best getName] [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}
global_connect
detailed_placement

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
