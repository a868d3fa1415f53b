# Synthesis of mce_top by gatesyn: gatesyn tools/synth.tcl FILE_LIST OUT_DIR SDC
lassign $argv file_list out_dir sdc_file
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Slow-corner libraries, standard cells first for the time unit
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and scan flops and spare clock gates come later, from the layout scripts.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx*DC* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set slvt_free [expr {[info exists ::env(MCE_SLVT)] && $::env(MCE_SLVT) eq "free"}]
if {!$slvt_free} {
  # SLVT only on the cost loop and column filters, where LVT is short of the period.
  lappend barred *_ASAP7_75t_SL
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $threads

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
set include_dirs {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match +incdir+* $line]} {
    lappend include_dirs [string range $line 8 end]
  } else {
    lappend sources $line
  }
}
close $channel
set include_args {}
foreach dir $include_dirs {
  lappend include_args -include $dir
}
read_rtl -top mce_top {*}$include_args {*}$sources

# Units keep their borders, so that every cell carries its unit's name into the layout.
set_keep_hierarchy -in_place mce_*
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates on wide enables, same cell as the wrapper
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

synthesize -effort medium -stages $out_dir/stages

write_netlist -flat -paths $out_dir/mce_top.v
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt
report_checks -path_count 5 > $out_dir/worst.txt
write_cell_counts -netlist $out_dir/mce_top.v -top mce_top $out_dir/counts.txt

# Cells by unit, from the first level of each instance name
set units [dict create]
set channel [open $out_dir/mce_top.v]
foreach line [split [read $channel] \n] {
  if {![regexp {^  ([A-Za-z][A-Za-z0-9_]*) (\\?\S+)\s+\($} $line -> cell name]} continue
  set name [string trimleft $name \\]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  if {$unit eq "u_interp" && [regexp {^u_interp\.g_col[a-z]*\[} $name]} {
    set unit u_interp.columns
  }
  dict incr units $unit
}
close $channel
set report [open $out_dir/units.txt w]
set total 0
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-24s %7d" $unit [dict get $units $unit]]
  incr total [dict get $units $unit]
}
puts $report [format "%-24s %7d" total $total]
close $report
