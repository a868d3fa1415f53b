# Pin placement by port name and edge

# The flow sources this file inside a procedure.
global die_width die_height all_ports placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set all_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend all_ports [$bterm getName]
}
set all_ports [lsort -dictionary $all_ports]
set placed {}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach name $::all_ports {
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# Spreads the ports evenly from first to last along one edge, in the order given.
proc spread {edge names first last} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set position $first
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $position $::die_height] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $::die_width $position] -force_to_die_boundary }
    }
    lappend ::placed $name
    set position [expr {$position + $step}]
  }
}

# North: reference cache. Response bytes west to east in column order, both channels side by side for
# each byte, with the request and handshake pins in the middle.
set requests [ports_matching {ref0_req_* ref0_rsp_valid ref0_rsp_ready ref1_req_* ref1_rsp_valid ref1_rsp_ready}]
set west_bytes {}
set east_bytes {}
for {set byte 0} {$byte < 32} {incr byte} {
  set group {}
  foreach channel {ref0 ref1} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend group [format {%s_rsp_data[%d]} $channel [expr {8 * $byte + $bit}]]
    }
  }
  if {$byte < 16} {
    lappend west_bytes {*}$group
  } else {
    lappend east_bytes {*}$group
  }
}
set middle [expr {$die_width / 2.0}]
set request_half [expr {0.12 * [llength $requests] / 2.0}]
spread north $west_bytes [expr {$core_left + 2.0}] [expr {$middle - $request_half - 1.0}]
spread north $requests [expr {$middle - $request_half}] [expr {$middle + $request_half}]
spread north $east_bytes [expr {$middle + $request_half + 1.0}] [expr {$core_right - 2.0}]

# South: AHB-Lite, clocks and test at the west, source luma in the middle, the core reset and decoder
# motion at the east, in the gaps between the SRAM columns. The SRAMs stand on the core's bottom edge
# and block M1 to M4, so the net of a pin under one ran along the die's 2.16 um margin to the next gap:
# with the pins spread over the whole edge, global routing ended with 75 overflowing edges there, and
# with the pins in the gaps 2, on the AHB nets of the pins left in the pass-through strip (runs p10 and
# p11).
# The strips outside the two source columns hold the pass-through stages and get no south pins either.
source $::env(MCE_ROOT)/flow/macro_columns.tcl
set free {}
set from ""
foreach column [macro_columns $core_left $core_right] {
  lassign $column left right
  if {$from ne ""} {
    lappend free [list $from [expr {$left - 1.0}]]
  }
  set from [expr {$right + 1.0}]
}
set free_length 0.0
foreach span $free {
  set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}

# Position along the die's edge of a point a given length into the gaps
proc free_position {free length} {
  foreach span $free {
    lassign $span left right
    if {$length <= $right - $left} {
      return [expr {$left + $length}]
    }
    set length [expr {$length - ($right - $left)}]
  }
  return [lindex $free end 1]
}

proc spread_south {names free first last} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set length $first
  foreach name $names {
    set x [expr {round([free_position $free $length] / 0.054) * 0.054}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    lappend ::placed $name
    set length [expr {$length + $step}]
  }
}

# core_rst_n leads the motion group, between the source and motion pins: its port gates drop
# mot_ready, src_ready, both reference channels' request valid and response ready and dec_valid, on
# three edges. From the west end of the edge, the way to mot_ready crossed the die and took 364 ps of
# the 314 ps that its output budget leaves in the period (placement of run p25).
set test [concat [ports_matching {ahb_*}] {core_clk hclk scan_mode scan_en} [ports_matching {scan_in* scan_out*}]]
set source [ports_matching {src_*}]
set motion [concat {core_rst_n} [ports_matching {mot_*}]]
set third [expr {$free_length / 3.0}]
spread_south $test $free 0.0 [expr {$third - 1.0}]
spread_south $source $free [expr {$third + 1.0}] [expr {2.0 * $third - 1.0}]
spread_south $motion $free [expr {2.0 * $third + 1.0}] $free_length

# West and east: the pass-through at the height of the macro band, decision records above it on the east
set band_top [expr {$core_bottom + 84.0}]
spread west [ports_matching {recon_in_valid recon_in_data*}] [expr {$core_bottom + 2.0}] [expr {$band_top - 2.0}]
spread east [ports_matching {recon_out_valid recon_out_data*}] [expr {$core_bottom + 2.0}] [expr {$band_top - 2.0}]
spread east [ports_matching {dec_*}] [expr {$band_top + 4.0}] [expr {$core_top - 4.0}]

# Every signal port needs a place.
foreach name $all_ports {
  if {$name ni $placed} {
    error "pins.tcl: port $name has no edge"
  }
}
puts "pins.tcl: [llength $placed] pins placed"
