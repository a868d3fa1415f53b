# SRAM placement by master and instance name
#
# South band, west to east: pass-through stage 1, source store, above-row store (two columns facing a
# channel), list store, incoming and collocated motion (two columns facing a channel), source store,
# pass-through stage 2. The 256x64 columns hold two macros each, one above the other.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# A missing SRAM leaves its place empty and is reported here and by the floorplan check.
proc require {insts count what} {
  if {[llength $insts] == 0} {
    error "macros.tcl: no $what"
  }
  if {[llength $insts] != $count} {
    puts "macros.tcl: warning: expected $count $what, found [llength $insts]"
  }
}

# Puts the lower-left corner of the macro at x y (um) in the given orientation, on the site grid and on
# a step of 2.16 um in y. That step is a whole number of rows (0.27) and of M4 tracks (0.144), and keeps
# the SRAMs' M4 pins on the tracks: an upper tier at 44.28 um left the router no access to them.
# SRAMs are FinFET macros and are never turned by 90 degrees.
proc put {inst x y orient} {
  if {$inst eq ""} {
    return
  }
  if {$orient ni {R0 R180 MX MY}} {
    error "macros.tcl: orientation $orient is not allowed for [$inst getName]"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 2.16) * 2.16}]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

set sources [macros_of $block fakeram_256x128]
set lists [macros_of $block fakeram7_128x64]
set motion_macros [macros_of $block fakeram_256x64]
require $sources 2 "fakeram_256x128 (source store)"
require $lists 2 "fakeram7_128x64 (list store)"
require $motion_macros 8 "fakeram_256x64 (motion stores)"

# The above-row store goes by its parent's name, the other four are the incoming and collocated stores.
set above {}
set others {}
foreach inst $motion_macros {
  if {[string match -nocase *above* [$inst getName]]} {
    lappend above $inst
  } else {
    lappend others $inst
  }
}
require $above 4 "above-row macros (named *above*)"
require $others 4 "incoming and collocated macros"

# Column places west to east, shared with the pin placement
source $::env(MCE_ROOT)/flow/macro_columns.tcl
set columns [macro_columns $core_left $core_right]
set width 16.72
set tall 42.0
set tier [expr {ceil($tall / 2.16) * 2.16}]
set list_tall 21.6

# Source store at both ends, pins facing inwards
put [lindex $sources 0] [lindex $columns 0 0] $core_bottom MY
put [lindex $sources 1] [lindex $columns 6 0] $core_bottom R0

# Above-row store: pins face the channel between its two columns
set x [lindex $columns 1 0]
put [lindex $above 0] $x $core_bottom MY
put [lindex $above 1] $x [expr {$core_bottom + $tier}] MY
set x [lindex $columns 2 0]
put [lindex $above 2] $x $core_bottom R0
put [lindex $above 3] $x [expr {$core_bottom + $tier}] R0

# List store, stacked in the lower tier with its pins to the west. The upper one stands a step clear of
# the lower: flush on it, its lowest pin had no access but past the lower one's edge, and the route kept
# one spacing marker there (run p15).
set x [lindex $columns 3 0]
put [lindex $lists 0] $x $core_bottom R0
put [lindex $lists 1] $x [expr {$core_bottom + ceil($list_tall / 2.16) * 2.16 + 2.16}] R0

# Incoming and collocated motion: pins face the channel between the two columns
set x [lindex $columns 4 0]
put [lindex $others 0] $x $core_bottom MY
put [lindex $others 1] $x [expr {$core_bottom + $tier}] MY
set x [lindex $columns 5 0]
put [lindex $others 2] $x $core_bottom R0
put [lindex $others 3] $x [expr {$core_bottom + $tier}] R0

foreach inst [concat $sources $lists $motion_macros] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macros.tcl: [$inst getName] has no place in the floorplan"
  }
  set box [$inst getBBox]
  puts [format "macros.tcl: %-24s %-16s %4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
