# ECO on the routed layout: setup, hold, slew and load misses left after the repair on the routed layout
#
# Run inside the flow's environment, on the routed database that the flow puts in place as 5_route.odb.
# The ECO's result takes that name, which the final stage reads. Only new, resized and moved cells move,
# and only their nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The timer takes extracted wires only from a SPEF
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(MCE_OUT)/$name.spef
  read_spef $::env(MCE_OUT)/$name.spef
}
extract before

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

set before [misses]
set electrical_before [electrical_misses]
puts $report [format "before setup_slow %.1f hold_slow %.1f setup_fast %.1f hold_fast %.1f electrical %d" \
  {*}[list [lindex $before 0] [lindex $before 1] [lindex $before 2] [lindex $before 3]] $electrical_before]

set setup_miss [expr {min([lindex $before 0], [lindex $before 2]) < 0}]
set hold_miss [expr {min([lindex $before 1], [lindex $before 3]) < 0}]

if {!$setup_miss && !$hold_miss && $electrical_before == 0} {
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
  puts $report "drivers sized up $resized"

  # Setup and hold repair only where they miss
  source $::env(MCE_ROOT)/flow/grt_layers.tcl
  remove_fillers
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -repair_tns 100
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin 0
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
  set electrical_after [electrical_misses]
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
