# After global routing: layers and track use of the pass-through over the macro band, from the route
# guides. The overflow comes from the router's own report in the log.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Macro band: from the core's bottom edge to the top of the highest SRAM, across the whole core
set core [$block getCoreArea]
set band_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set band_left [$core xMin]
set band_right [$core xMax]
set band_bottom [$core yMin]

# Length of a guide inside the band along its layer's direction, in um. The flow sources this file
# inside a procedure, so the band goes to the procedure as a list.
set band [list $band_left $band_bottom $band_right $band_top $dbu]
proc length_in_band {box horizontal band} {
  lassign $band band_left band_bottom band_right band_top dbu
  set x1 [expr {max([$box xMin], $band_left)}]
  set x2 [expr {min([$box xMax], $band_right)}]
  set y1 [expr {max([$box yMin], $band_bottom)}]
  set y2 [expr {min([$box yMax], $band_top)}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return 0.0
  }
  return [expr {double($horizontal ? $x2 - $x1 : $y2 - $y1) / $dbu}]
}

# Pass-through nets
source $::env(MCE_ROOT)/flow/passthru_nets.tcl
lassign [passthru_nets $block] chains through
if {!$chains} {
  error "congestion.tcl: no path from u_passthru.stage1_* to u_passthru.stage2_*"
}

# Guide length by layer: pass-through nets, and every net on M6 inside the band
set by_layer [dict create]
set m6_length 0.0
set passing_nets [dict create]
foreach net $through {
  dict set passing_nets $net 1
}
foreach net [$block getNets] {
  set passing [dict exists $passing_nets $net]
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set length [length_in_band [$guide getBox] $horizontal $band]
    if {$passing} {
      set name [$layer getName]
      set before [expr {[dict exists $by_layer $name] ? [dict get $by_layer $name] : 0.0}]
      dict set by_layer $name [expr {$before + $length}]
    }
    if {[$layer getName] eq "M6"} {
      set m6_length [expr {$m6_length + $length}]
    }
  }
}

# M6 tracks across the band, those under the straps included
set m6 [$tech findLayer M6]
set grid [$block findTrackGrid $m6]
set tracks 0
foreach y [$grid getGridY] {
  if {$y >= $band_bottom && $y < $band_top} {
    incr tracks
  }
}
set band_width [expr {double($band_right - $band_left) / $dbu}]
set capacity [expr {$tracks * $band_width}]

set report [open $::env(RESULTS_DIR)/congestion.txt w]
puts $report [format "macro_band_um %.2f to %.2f high, %.2f wide" [expr {double($band_bottom) / $dbu}] \
  [expr {double($band_top) / $dbu}] $band_width]
puts $report "passthrough_paths $chains in [llength $through] nets"
set total [tcl::mathop::+ 0.0 {*}[dict values $by_layer]]
foreach layer [lsort [dict keys $by_layer]] {
  set length [dict get $by_layer $layer]
  puts $report [format "passthrough_layer %s %.0f um (%.1f%%)" $layer $length [expr {$total > 0 ? 100.0 * $length / $total : 0.0}]]
}
puts $report [format "m6_band_tracks %d" $tracks]
puts $report [format "m6_band_use_pct %.1f" [expr {100.0 * $m6_length / $capacity}]]
close $report
puts "congestion.tcl: $chains pass-through paths, M6 over the macro band [format %.1f [expr {100.0 * $m6_length / $capacity}]]% of $tracks tracks"
