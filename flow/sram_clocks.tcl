# SRAM clock pins back on the register tree, each through a buffer of its own at the pin
#
# cts_pre.tcl kept, for each SRAM, the registers that shared its clock net. The buffer is fed from the
# net that feeds the leaf buffer of the nearest of them, so that the SRAM sits one buffer below the
# same branch as its registers. Placed beside that register, as before, the buffer drove 10 to 15 um of
# wire into the 25 fF pin and the SRAMs came 28 to 72 ps after the registers' mean with up to 193 ps of
# slew at SS (run p8). Beside the pin, the wire is on the buffer's input side instead.

global mce_sram_clocks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::mce_sram_buffers 0
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
if {$sram_buffer_master eq "NULL"} {
  error "sram_clocks.tcl: no BUFx12f_ASAP7_75t_SL"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

foreach entry $mce_sram_clocks {
  lassign $entry name old_net peers
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set best ""
  set best_distance 1e30
  foreach peer $peers {
    set flop [$block findInst $peer]
    if {$flop eq "NULL"} continue
    lassign [centre [$flop getBBox]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "sram_clocks.tcl: $name had no register on its clock net"
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  if {![regexp {^(BUF|CKINV)} [[$leaf_buffer getMaster] getName]]} {
    error "sram_clocks.tcl: the leaf net [$leaf getName] of $name is driven by [[$leaf_buffer getMaster] getName]"
  }
  set feed [[$leaf_buffer findITerm A] getNet]

  # An inverting leaf needs an inverter here too, so that the SRAM sees the same edge.
  set master $sram_buffer_master
  if {[string match CKINV* [[$leaf_buffer getMaster] getName]]} {
    set master [$leaf_buffer getMaster]
  }
  set index [incr ::mce_sram_buffers]
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Beside the pin, outside the halo on the pin's side of the macro
  set macro [$sram getBBox]
  set step [expr {round(1.5 * $dbu)}]
  if {$x < ([$macro xMin] + [$macro xMax]) / 2.0} {
    set bx [expr {[$macro xMin] - $step - [$master getWidth]}]
  } else {
    set bx [expr {[$macro xMax] + $step}]
  }
  set by [expr {round($y - [$master getHeight] / 2.0)}]
  $buffer setLocation [expr {round($bx)}] $by
  $buffer setPlacementStatus PLACED
  puts [format "sram_clocks.tcl: %-26s on %s (%s) from %s, %.1f um from %s" $name [$buffer getName] [$master getName] \
    [$feed getName] [expr {$best_distance / $dbu}] [$best getName]]
}
global_connect
detailed_placement
