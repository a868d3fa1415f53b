# Die and core outline that the synthesized netlist's area gives at 62% utilization. This is a report: the
# floorplan uses the outline frozen in flow/config.mk, which this derivation gave for the netlist of
# commit bcba0ef (262.224 x 163.890 um). Where synthesis changes, the two can part, and this says by how much.
# Environment: MCE_NETLIST (netlist), MCE_DIE (output), FLOW_HOME

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(MCE_NETLIST)
link_design mce_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area. Flops count at the size of their scan twin, which replaces them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core at 62% utilization, die 1.6 wide to 1 high with a margin all round
set utilization 0.62
set aspect 1.6
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# (height - 2m) * (aspect * height - 2m) = core area, solved for height
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Snap to rows (0.27 um) and sites (0.054 um)
set row 0.27
set site 0.054
set core_height [expr {ceil(($die_height - 2.0 * $margin) / $row) * $row}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {round($aspect * $die_height / $site) * $site}]
set core_width [expr {$die_width - 2.0 * $margin}]

set out [open $::env(MCE_DIE) w]
puts $out "# From [file tail $::env(MCE_NETLIST)]: cells [format %.1f $cell_area] um2 with $flops scan flops, macros [format %.1f $macro_area] um2"
puts $out "derived_die_area 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $out "derived_core_area $margin $margin [format %.3f [expr {$die_width - $margin}]] [format %.3f [expr {$die_height - $margin}]]"
puts $out "cell_area_um2 [format %.1f $cell_area]"
puts $out "macro_area_um2 [format %.1f $macro_area]"
puts $out "utilization_at_frozen_core_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / (257.904 * 159.570)}]]"
close $out
puts "utilization at the frozen core of 257.904 x 159.570 um: [format %.1f [expr {100.0 * ($cell_area + $macro_area) / (257.904 * 159.570)}]]%"
puts "derived die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"
puts "utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"
