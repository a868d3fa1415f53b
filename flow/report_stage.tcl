# Figures of one stage, with its DEF and netlist: run inside the flow's environment with MCE_STAGE (the
# database's name, such as 3_place), MCE_PARASITICS (placement, global_routing or extraction) and MCE_OUT

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(MCE_STAGE)
load_design $stage.odb $stage.sdc
switch $::env(MCE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(MCE_OUT)/mce_top.spef
    read_spef $::env(MCE_OUT)/mce_top.spef
  }
}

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
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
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
foreach scene {slow fast} {
  puts $report [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
  puts $report [format "setup_tns_%s_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
  puts $report [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
  puts $report [format "hold_tns_%s_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
}

# Clock pins once the tree is built: latency spread and slew by clock, SRAMs against the registers' mean
if {[string match {[45]_*} $stage]} {
  foreach clock {core_clk hclk} {
    set latencies {}
    set latency_of [dict create]
    set worst_slew 0.0
    set worst_pin ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set latency [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {[string is double -strict $latency]} {
        lappend latencies $latency
        dict set latency_of [get_full_name [get_cells -of_objects $pin]] $latency
      }
    }
    set count [llength $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    puts $report [format "clock_%s_sinks %d" $clock $count]
    puts $report [format "clock_%s_latency_ps min %.1f mean %.1f max %.1f" $clock \
      [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
    puts $report [format "clock_%s_pin_slew_slow_ps %.1f at %s" $clock $worst_slew $worst_pin]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set pin [get_pins [$inst getName]/clk]
      if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
      set latency [get_property $pin arrival_max_rise]
      puts $report [format "clock_%s_sram %s %.1f (mean %+.1f) slew %.1f" $clock [$inst getName] $latency \
        [expr {$latency - $mean}] [get_property $pin slew_max]]
    }

    # Registers on port paths against the mean, as sign-off bounds them
    set farthest 0.0
    set farthest_register ""
    set port_cells [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    foreach cell $port_cells {
      set name [get_full_name $cell]
      if {![dict exists $latency_of $name]} continue
      set latency [dict get $latency_of $name]
      if {abs($latency - $mean) > abs($farthest)} {
        set farthest [expr {$latency - $mean}]
        set farthest_register $name
      }
    }
    puts $report [format "clock_%s_port_registers_from_mean_ps %+.1f at %s" $clock $farthest $farthest_register]
  }

  report_clock_skew -setup -digits 1 > $out/clock_skew.txt
}
close $report

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $out/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
