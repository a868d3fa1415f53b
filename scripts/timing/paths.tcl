# One timer's reading of a routed layout, run by scripts/timing/compare.sh, which sets TIMING_*

set corners $::env(TIMING_CORNERS)
set several [expr {[llength $corners] > 1}]
if {$several} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib $::env(TIMING_LIBS_[string toupper $corner]) {
    if {$several} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_db $::env(TIMING_DB)
set out $::env(TIMING_OUT)
if {[info exists ::env(TIMING_BEFORE)]} {
  source $::env(TIMING_BEFORE)
}

# Extracted wires first, so that the port budgets count from the routed tree's mean arrival
proc read_wires {} {
  set spef $::env(TIMING_SPEF)
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {$divider ne "/"} {
    error "$spef divides names with $divider"
  }
  read_spef $spef
}
read_wires

# The committed constraints are sourced as after the tree; any other file is read as it stands, such as
# another session's write_sdc with its reference pins.
if {[info exists ::env(TIMING_SCAN_EN_FREE)]} {
  set ::env(MCE_SCAN_EN_FREE) 1
}
set sdc $::env(TIMING_SDC)
if {[string match *constraints/mce_*.sdc $sdc]} {
  set ::clock_tree_built 1
  cd [file dirname [file dirname $sdc]]
  source $sdc
  cd $out
} else {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(TIMING_OCV)]} {
  set_operating_conditions -analysis_type on_chip_variation
}

# The timer keeps each net's reduced model from the arrivals that the constraints asked for, so the
# wires are read again.
read_wires
write_sdc $out/effective.sdc

# Mean arrival of core_clk at its registers and the arrival at the reference pin of its port budgets,
# at each corner
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set reference ""
set sdc_file [open $out/effective.sdc]
while {[gets $sdc_file line] >= 0} {
  if {[regexp {clocks \{core_clk\}\] -min .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} break
}
close $sdc_file
set file [open $out/reference.txt w]
foreach corner $corners {
  set scene [expr {$several ? [list -scene $corner] : {}}]
  puts $file [format "%s mean %.3f" $corner [mean_clock_arrival core_clk {*}[expr {$several ? $corner : ""}]]]
  if {$reference eq ""} continue
  set pin [get_pins $reference]
  if {$several} {
    puts $file "$corner reference $reference, arrivals in reference_$corner.txt"
    report_arrival {*}$scene -digits 3 $pin > $out/reference_$corner.txt
  } else {
    puts $file [format "%s reference %s early %.3f late %.3f" $corner $reference \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
close $file

# Early and late arrival of core_clk at every register, for the spread of reference pins near the mean
if {[info exists ::env(TIMING_SPREAD)]} {
  if {$several} {
    error "TIMING_SPREAD takes one corner"
  }
  set file [open $out/arrivals.txt w]
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      puts $file [format "%s %.3f %.3f" [get_full_name $pin] $early $late]
    }
  }
  close $file
}

# Worst slacks and paths of each corner
set report [open $out/slacks.txt w]
foreach corner $corners {
  set scene [expr {$several ? [list -scenes $corner] : {}}]
  set slack_scene [expr {$several ? [list -scene $corner] : {}}]
  puts $report [format "%s setup %.3f hold %.3f" $corner \
    [worst_slack -max {*}$slack_scene] [worst_slack -min {*}$slack_scene]]
  report_checks -path_delay max {*}$scene -format full_clock_expanded -fields {slew cap input_pins} \
    -digits 3 > $out/worst_setup_$corner.rpt
  report_checks -path_delay min {*}$scene -format full_clock_expanded -fields {slew cap input_pins} \
    -digits 3 > $out/worst_hold_$corner.rpt
}
close $report

# Chosen paths: lines of "name corner min|max from to", where a from of "-" leaves the start open
if {[info exists ::env(TIMING_PATHS)]} {
  foreach line [split [string trim $::env(TIMING_PATHS)] "\n"] {
    lassign $line name corner side from to
    if {$corner ni $corners} continue
    set scene [expr {$several ? [list -scenes $corner] : {}}]
    set start {}
    if {$from ne "-"} {
      set start [get_ports -quiet $from]
      if {![llength $start]} {
        set start [get_pins $from]
      }
      set start [list -from $start]
    }
    report_checks -path_delay $side {*}$scene {*}$start -to [get_pins $to] -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 3 > $out/$name.rpt
  }
}
report_parasitic_annotation > $out/annotation.txt

# Every endpoint's worst slack, for a comparison endpoint by endpoint, and the ends that inputs reach
if {[info exists ::env(TIMING_ENDS)]} {
  set names [lmap pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {get_full_name $pin}]
  set file [open $out/input_ends.txt w]
  puts $file [join [lsort -unique $names] "\n"]
  close $file
  foreach corner $corners {
    set scene [expr {$several ? [list -scenes $corner] : {}}]
    foreach side {max min} {
      report_checks -path_delay $side {*}$scene -group_path_count 1000000 -endpoint_path_count 1 -format end \
        -digits 3 > $out/ends_${side}_$corner.txt
    }
  }
}
