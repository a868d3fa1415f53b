# ECO on the routed layout: setup, hold, slew and load misses left after the repair on the routed layout
#
# Run inside the flow's environment. The routed database stays as 5_route_pre_eco.odb, and the ECO's
# result takes the name 5_route.odb, which the final stage reads. Only new, resized and moved cells
# move, and only their nets are routed again.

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
  close $report
  return
}

# Cells as routed
set masters [dict create]
set origins [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set origins [$inst getName] [$inst getOrigin]
}

# Repair on the extracted layout, only of what misses, with the global route's layer settings
#
# Buffers that the repair adds have no extracted wires yet and are sized on estimates, which put the
# long pass-through nets too light: in run p19 a BUFx2 went in front of 54 fF, the pass-through missed
# setup by 74 ps, and the ECO lost 88 ps. The slew and load limits therefore keep a fifth in hand.
source $::env(MCE_ROOT)/flow/grt_layers.tcl
remove_fillers
global_route -start_incremental
if {$electrical_before > 0} {
  repair_design -slew_margin 20 -cap_margin 20
}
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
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
  puts $report "dropped: a slack fell below zero, the routed layout stands"
  close $report
  return
}
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
