# Placement regions: interpolation columns along the north edge, pass-through stages at the two ends of
# the macro band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# One inclusive region a group: its members stay inside, other cells may join them there.
proc make_region {name insts x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "regions.tcl: %-12s %5d cells in %.2f %.2f %.2f %.2f" $name [llength $insts] \
    [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
}

# Interpolation columns by instance name, column index from the generate loop
set columns [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_col[a-z]*\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict lappend columns $index $inst
  }
}
set column_count [dict size $columns]
if {$column_count == 0} {
  error "regions.tcl: no interpolation column found by the name g_column\[N\]"
}

# North band deep enough for the columns at 65% density
set column_area 0.0
dict for {index insts} $columns {
  set column_area [expr {$column_area + [cell_area $insts]}]
}
set band_height [expr {$column_area / 0.65 / ($core_right - $core_left)}]
set band_height [expr {round($band_height / [micron 0.27]) * [micron 0.27]}]
set band_bottom [expr {$core_top - $band_height}]
set slice [expr {($core_right - $core_left) / $column_count}]
foreach index [lsort -integer [dict keys $columns]] {
  set x1 [expr {$core_left + round($index * $slice)}]
  set x2 [expr {$core_left + round(($index + 1) * $slice)}]
  make_region column_$index [dict get $columns $index] $x1 $band_bottom $x2 $core_top
}

# Pass-through stages found from the ports: stage 1 loads recon_in_*, stage 2 drives recon_out_*
proc through_buffers {iterm direction} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return $inst
  }
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
    return {}
  }
  foreach other [$inst getITerms] {
    if {[$other getSigType] in {POWER GROUND}} continue
    if {$direction eq "out" && [$other isOutputSignal]} {
      set net [$other getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return [through_buffers $load out]
        }
      }
    }
    if {$direction eq "in" && [$other isInputSignal]} {
      set driver [[$other getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        return [through_buffers $driver in]
      }
    }
  }
  return {}
}
set stage_one {}
set stage_two {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match recon_in_* $name]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend stage_one {*}[through_buffers $load out]
      }
    }
  } elseif {[string match recon_out_* $name]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend stage_two {*}[through_buffers $driver in]
    }
  }
}
set stage_one [lsort -unique $stage_one]
set stage_two [lsort -unique $stage_two]
if {[llength $stage_one] < 513 || [llength $stage_two] < 513} {
  error "regions.tcl: pass-through stages have [llength $stage_one] and [llength $stage_two] flops, 513 each expected"
}

# Strips between the die edge and the source macros, at the height of the macro band
set strip [micron 12.0]
set band_top [expr {$core_bottom + [micron 84.0]}]
make_region stage_one $stage_one $core_left $core_bottom [expr {$core_left + $strip}] $band_top
make_region stage_two $stage_two [expr {$core_right - $strip}] $core_bottom $core_right $band_top
