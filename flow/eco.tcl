# ECO on the routed layout: setup, hold, slew and load misses left after the repair on the routed layout,
# and hold padding beyond need on paths short of setup margin
#
# Run inside the flow's environment, on the routed database that the flow puts in place as 5_route.odb.
# The ECO's result takes that name, which the final stage reads. Only new, resized and moved cells move,
# and only their nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Parasitics from OpenROAD's extraction of the layout as it stands (extract.tcl)
proc extract {name} {
  set ::env(MCE_DEF) $::env(MCE_OUT)/$name.def
  set ::env(MCE_SPEF) $::env(MCE_OUT)/$name.spef
  write_def $::env(MCE_DEF)
  exec $::env(MCE_EXTRACTOR) -no_init -no_splash -exit $::env(MCE_ROOT)/flow/extract.tcl >& $::env(MCE_OUT)/$name.extract.log
  read_spef $::env(MCE_SPEF)
}
extract before

# Port budgets from the registers' mean arrival on the extracted layout. The routed stages read the SDC
# written after the tree, whose reference register was chosen on placement estimates: in run p33 it
# stood 4.8 ps later at FF than the one nearest the routed mean, and the ECO read hold that much better
# on every path from an input.
set ::clock_tree_built 1
source $::env(MCE_SDC)

set block [ord::get_db_block]
set report [open $::env(MCE_OUT)/eco.txt w]

proc misses {} {
  set found {}
  foreach scene {slow fast} {
    lappend found [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
  }
  return $found
}

proc slew_failures {file} {
  report_check_types -max_slew -violators > $file
  set limits [dict create]
  foreach line [split [read [set channel [open $file]]] "\n"] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin limit]} {
      dict set limits $pin $limit
    }
  }
  close $channel
  return $limits
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Slew and load are read, and slew repaired, with scan_mode free, as sign-off reads them: held at 0, its
# nets get no slew in this timer. On run p42's routed layout the router took the net of scan_mode's inverter to the five
# port gates round a long detour, and sign-off read 396 ps at the gates' inputs at SS, where 320 ps
# is allowed, while this timer read no miss.
proc with_scan_mode_free {script} {
  unset_case_analysis [get_ports scan_mode]
  set result [uplevel 1 $script]
  set_case_analysis 0 [get_ports scan_mode]
  return $result
}

set before [misses]
set electrical_before [with_scan_mode_free {electrical_misses}]
puts $report [format "before setup_slow %.1f hold_slow %.1f setup_fast %.1f hold_fast %.1f electrical %d" \
  {*}[list [lindex $before 0] [lindex $before 1] [lindex $before 2] [lindex $before 3]] $electrical_before]

# What remains between this timer and sign-off's is the reference register that one SDC holds for
# both corners and the timing of gate inputs that share a net, up to 1.7 and 1.3 ps at FF (Physical
# plan, Timing closure), so hold is repaired to 3 ps.
set hold_margin 3.0

# Setup is repaired where this timer reads under 5 ps. On the port paths it read setup up to 4.2 ps
# better than sign-off (runs p33 to p35), and the repair keeps the clock tree and the cells' places.
set setup_aim 5.0
set setup_miss [expr {min([lindex $before 0], [lindex $before 2]) < $setup_aim}]
set hold_miss [expr {min([lindex $before 1], [lindex $before 3]) < $hold_margin}]

# Hold padding beyond what hold needs, on paths short of setup margin. The hold repair before routing
# times the tree on global-route estimates, which put the pass-through's first stage up to 60 ps late
# (run p29); its inputs got chains of up to eight hold buffers, and once routed and extracted they held
# 45.7 ps of hold at FF while sign-off read setup 2.6 ps short at SS. Such a path gives up the hold
# buffers in the row of buffers right before its endpoint, each driving only the next, nearest the
# endpoint first, while setup at SS stays under the margin and hold keeps hold_keep at each corner, by
# the buffers' own delays on the routed layout. All choices are made before any buffer goes.
set setup_margin 10.0
set hold_keep 15.0
set trim_cells {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack] {
  set end_pin [get_property $end endpoint]
  set setup [get_property $end slack]
  # The hold buffers in the row of buffers before the endpoint, nearest first; the port's own buffer
  # may stand between them and the endpoint, and stays
  set tail {}
  set passed {}
  foreach point [lrange [lreverse [get_property $end points]] 1 end] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    set name [get_name $cell]
    if {$name in $tail || $name in $passed} continue
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} break
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
    if {[llength $loads] != 1} break
    if {[string match hold* $name]} {
      lappend tail $name
    } else {
      lappend passed $name
    }
  }
  if {![llength $tail]} continue
  # Each scene's hold room at the endpoint, and each buffer's delay on that scene's hold path
  set room [dict create]
  set delay [dict create]
  foreach scene {slow fast} {
    set hold_path [lindex [find_timing_paths -path_delay min -scenes $scene -to $end_pin] 0]
    if {$hold_path eq ""} continue
    dict set room $scene [expr {[get_property $hold_path slack] - $hold_keep}]
    set last ""
    foreach point [get_property $hold_path points] {
      set pin [get_property $point pin]
      set name [get_name [get_cells -of_objects $pin]]
      if {$name ni $tail} continue
      if {[get_property $pin direction] eq "input"} {
        set last [get_property $point arrival]
      } elseif {$last ne ""} {
        dict set delay $scene,$name [expr {[get_property $point arrival] - $last}]
      }
    }
  }
  if {[dict size $room] != 2} continue
  foreach name $tail {
    if {$setup >= $setup_margin} break
    set fits 1
    foreach scene {slow fast} {
      if {![dict exists $delay $scene,$name] || [dict get $delay $scene,$name] > [dict get $room $scene]} {
        set fits 0
      }
    }
    if {!$fits} break
    foreach scene {slow fast} {
      dict set room $scene [expr {[dict get $room $scene] - [dict get $delay $scene,$name]}]
    }
    set setup [expr {$setup + [dict get $delay slow,$name]}]
    lappend trim_cells $name
  }
}

set trimmed [llength $trim_cells]
puts $report "hold buffers taken out $trimmed"

if {!$setup_miss && !$hold_miss && $electrical_before == 0 && $trimmed == 0} {
  puts $report "no miss, layout unchanged"
} else {
  # Cells as routed
  set masters [dict create]
  set origins [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set origins [$inst getName] [$inst getOrigin]
  }

  # Slew misses lie on long nets. Their drivers are sized up within their kind, to the first size that
  # keeps the pin within nine tenths of its limit, with no new buffer: buffers that a repair adds have
  # no extracted wires yet and are sized on estimates, which put these nets too light (in run p19 a BUFx2
  # went in front of 54 fF, and a repair with buffers lost 88 ps of setup on the pass-through).
  set sizes {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    INV {INVxp33 INVxp67 INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  set resized 0
  unset_case_analysis [get_ports scan_mode]
  set failures [slew_failures $::env(MCE_OUT)/slew_before.txt]
  dict for {pin limit} $failures {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver ""
    foreach candidate [get_pins -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver [get_cells -of_objects $candidate]
      }
    }
    if {$driver eq ""} continue
    set master [get_property $driver ref_name]
    if {![regexp {^(BUF|INV)(x\w+)_ASAP7_75t_(\w+)$} $master -> kind drive flavour]} continue
    set ladder [dict get $sizes $kind]
    set index [lsearch $ladder $kind$drive]
    if {$index < 0} continue
    foreach size [lrange $ladder [expr {$index + 1}] end] {
      replace_cell $driver ${size}_ASAP7_75t_$flavour
      if {[get_property [get_pins $pin] slew_max] <= 0.9 * $limit} break
    }
    incr resized
  }
  set_case_analysis 0 [get_ports scan_mode]
  puts $report "drivers sized up $resized"

  # Setup and hold repair only where they miss
  source $::env(MCE_ROOT)/flow/grt_layers.tcl
  remove_fillers
  global_route -start_incremental

  # The hold buffers chosen above go; the nets they stood on are routed again as far as they remain
  set trim_nets [dict create]
  foreach name $trim_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set trim_nets [$net getName] 1
      }
    }
  }
  if {$trimmed > 0} {
    remove_buffers {*}$trim_cells
  }

  if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_aim -repair_tns 100 -skip_cell_moves
  }
  # Port buffers drive the wires from the pins, and they and the port nets stay as routed in the hold
  # repair, which adds its buffers after them. In the first ECO on run p42's routed layout the hold
  # repair made input1179, the BUFx3 on ref0_rsp_data[125]'s 11.6 fF wire, an HB1xp67 delay cell:
  # 269 ps of slew, and setup at SS through that port fell from over +12.9 to -8.0 ps, so the ECO was
  # dropped and hold at FF stayed at -0.8 ps.
  set kept {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    lappend kept $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend kept $inst
      }
    }
  }
  if {$hold_miss} {
    foreach object $kept {
      $object setDoNotTouch 1
    }
    repair_timing -hold -hold_margin $hold_margin
    foreach object $kept {
      $object setDoNotTouch 0
    }
  }

  # Only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net on a new, resized or moved cell are taken up and routed again
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $origins $name] eq [$inst getOrigin]} {
      continue
    }
    if {[[$inst getMaster] isFiller]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # Nets that a removed hold buffer stood on, as far as they remain
  foreach name [dict keys $trim_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $report "cells changed $changed, nets routed again [dict size $touched]"

  global_route -end_incremental
  detailed_route -output_drc $::env(MCE_OUT)/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract after
  set after [misses]
  set electrical_after [with_scan_mode_free {electrical_misses}]
  puts $report [format "after setup_slow %.1f hold_slow %.1f setup_fast %.1f hold_fast %.1f electrical %d" \
    {*}[list [lindex $after 0] [lindex $after 1] [lindex $after 2] [lindex $after 3]] $electrical_after]

  # An ECO that leaves a slack below zero and below the routed one, or more slew and load misses, is
  # dropped, and the routed database, which the flow put in place before this stage, stands.
  set worse [expr {$electrical_after > $electrical_before}]
  foreach old $before new $after {
    if {$new < 0 && $new < $old} {
      set worse 1
    }
  }
  if {$worse} {
    puts $report "dropped: a slack fell below zero or more pins broke a limit, the routed layout stands"
    write_db $::env(MCE_OUT)/5_route_dropped.odb
  } else {
    write_db $::env(RESULTS_DIR)/5_route.odb
    file copy -force $::env(MCE_OUT)/eco_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
  }
}
close $report
