# Figures of the placed layout, and its DEF and netlist: run inside the flow's environment with MCE_OUT set

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(MCE_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

write_def $out/mce_top.def
write_verilog $out/mce_top.v

# Cells by flavour, and area
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

set report [open $out/figures.txt w]
puts $report [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "cells %d" $cells]
puts $report [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -min]]
close $report

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $out/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold_ends.txt
