# Layout figures on a DEF: DEF=... OUT=figures.txt [SPEF_DIR=...] openroad -exit scripts/layout/figures.tcl
# Cells and area come from this session, clock figures from one session a corner, run side by side.

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "$root/flow/config.mk"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/mce_func.sdc"}]
set slvt_limit 32.0
set corners {ss SS tt TT ff FF}

proc stop {message} {
  puts "figures: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    stop "missing input $path"
  }
  return $path
}

foreach name {DEF OUT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
need $::env(DEF)
need $config
need $sdc

# Macro views from the flow settings
set macros {}
set channel [open $config]
foreach line [split [read $channel] \n] {
  regexp {^\s*MCE_MACROS\s*=\s*(.*?)\s*$} $line -> macros
}
close $channel
if {![llength $macros]} {
  stop "no MCE_MACROS in $config"
}

proc read_layout {} {
  global platform macros
  read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $macros {
    read_lef [need $platform/lef/$macro.lef]
  }
  read_def $::env(DEF)
}

# One corner: Liberty, parasitics, SDC with propagated clocks, then insertion delay at the clock pins
proc corner_figures {corner tag out} {
  global platform macros sdc
  foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} {
    foreach vt {RVT LVT SLVT} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_${tag}_nldm_*.lib*]
      set found [lsort [lsearch -all -inline -not $found *_250407*]]
      if {![llength $found]} {
        stop "no ${group}${vt} Liberty at $tag"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro $macros {
    read_liberty [need $platform/lib/NLDM/$macro.lib]
  }
  read_layout

  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    set spef $::env(SPEF_DIR)/mce_top_$corner.spef
    if {![file exists $spef]} {
      set spef [need $::env(SPEF_DIR)/mce_top.spef]
    }
    read_spef $spef
    set parasitics "spef [file tail $spef]"
  } else {
    source [need $platform/setRC.tcl]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # Port delays stay on the ideal edge. No figure here depends on them, and the search for the register
  # nearest the mean arrival costs over a minute a corner.
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set kind_of [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind other
    if {[$master isBlock]} {
      set kind sram
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
      set kind register
    }
    dict set kind_of [string map {\\ ""} [$inst getName]] $kind
  }

  set report [open $out w]
  puts $report "parasitics $corner $parasitics"
  foreach clock {core_clk hclk} {
    set registers {}
    set insertion_of [dict create]
    set srams {}
    set worst_slew 0.0
    set slew_pin ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      set inst [string range $name 0 [expr {[string last / $name] - 1}]]
      if {![dict exists $kind_of $inst]} {
        stop "no instance for clock pin $name"
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        stop "no clock arrival at $name ($corner)"
      }
      set insertion [expr {($early + $late) / 2.0}]
      set slew [get_property $pin slew_max]
      if {$slew_pin eq "" || $slew > $worst_slew} {
        set worst_slew $slew
        set slew_pin $name
      }
      switch [dict get $kind_of $inst] {
        register {
          lappend registers $insertion
          dict set insertion_of $inst $insertion
        }
        sram {
          lappend srams [list $inst $insertion]
        }
      }
    }
    if {![llength $registers]} {
      stop "no register on $clock ($corner)"
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $report [format "registers %s %s count %d min %.1f mean %.1f max %.1f spread %.1f" \
      $clock $corner [llength $registers] $low $mean $high [expr {$high - $low}]]
    puts $report [format "clock_pin_slew %s %s max %.1f at %s" $clock $corner $worst_slew $slew_pin]

    # SRAM clock pins against the registers' mean
    if {[llength $srams]} {
      set values [lmap entry $srams {lindex $entry 1}]
      set sram_low [tcl::mathfunc::min {*}$values]
      set sram_high [tcl::mathfunc::max {*}$values]
      puts $report [format "srams %s %s count %d min %.1f mean %.1f max %.1f from_register_mean %+.1f %+.1f" \
        $clock $corner [llength $values] $sram_low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        $sram_high [expr {$sram_low - $mean}] [expr {$sram_high - $mean}]]
      foreach entry [lsort -index 0 $srams] {
        lassign $entry inst insertion
        puts $report [format "sram %s %s %s %.1f from_register_mean %+.1f" $clock $corner $inst $insertion \
          [expr {$insertion - $mean}]]
      }
    }

    # Registers on port paths
    set port_cells [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set count 0
    set farthest 0.0
    set farthest_name none
    foreach cell [lsort -unique [lmap cell $port_cells {get_full_name $cell}]] {
      if {![dict exists $insertion_of $cell]} continue
      incr count
      set offset [expr {[dict get $insertion_of $cell] - $mean}]
      if {abs($offset) > abs($farthest)} {
        set farthest $offset
        set farthest_name $cell
      }
    }
    puts $report [format "port_registers %s %s count %d farthest_from_mean %+.1f at %s" \
      $clock $corner $count $farthest $farthest_name]
  }

  # Drop of the stream handshake outputs as core_rst_n falls. It runs through the reset arc of each port
  # gate's flop, which the timer leaves out unless told; the SDC bounds it by one period less the
  # output's budget.
  set ::sta_preset_clear_arcs_enabled 1
  set worst_slack ""
  foreach port {ref0_req_valid ref0_rsp_ready ref1_req_valid ref1_rsp_ready src_ready mot_ready dec_valid} {
    set paths [find_timing_paths -from [get_ports core_rst_n] -fall_to [get_ports $port] -path_delay max]
    if {[llength $paths] != 1} {
      stop "no timed path from core_rst_n to $port ($corner)"
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack]}]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_port $port
      set worst_arrival $arrival
    }
  }
  puts $report [format "reset_drop %s worst_slack %.1f arrival %.1f at %s" $corner $worst_slack $worst_arrival $worst_port]
  close $report
}

if {[info exists ::env(MCE_FIGURES_CORNER)]} {
  set corner $::env(MCE_FIGURES_CORNER)
  if {[catch {corner_figures $corner [dict get $corners $corner] $::env(OUT)} message]} {
    stop "$corner: $message"
  }
  exit 0
}

# Cells by flavour and area. Tap cells count in the area but not among the cells, fill and decap in neither.
read_layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  stop "no standard cells in $::env(DEF)"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set slvt_share [expr {100.0 * $slvt / $cells}]

# Clock figures, one session a corner
set sessions {}
foreach {corner tag} $corners {
  set part $::env(OUT).$corner
  file delete -force $part
  set log [file rootname $::env(OUT)].$corner.log
  set command [list env MCE_FIGURES_CORNER=$corner OUT=$part [info nameofexecutable] -no_init -threads 1 \
    -exit [info script] > $log 2>@1]
  lappend sessions $corner $part $log [open |$command w]
}
set failed {}
foreach {corner part log channel} $sessions {
  if {[catch {close $channel}]} {
    lappend failed "$corner (see $log)"
  }
}
if {[llength $failed]} {
  stop "corner sessions failed: [join $failed {, }]"
}

set report [open $::env(OUT) w]
puts $report "def [file normalize $::env(DEF)]"
puts $report [format "cells %d (tap, fill and decap left out)" $cells]
puts $report [format "slvt_cells %d share %.1f%% limit %.0f%%" $slvt $slvt_share $slvt_limit]
puts $report [format "cell_area_um2 %.1f (with tap cells)" $cell_area]
puts $report [format "macros %d area_um2 %.1f" $macro_count $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_free_pct %.1f (cells over core less macros)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $report [format "utilization_core_pct %.1f (cells over core)" [expr {100.0 * $cell_area / $core_area}]]

# Each corner's part must hold both clocks' register line and a port line
foreach {corner part log channel} $sessions {
  set channel [open [need $part]]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach clock {core_clk hclk} {
    set pattern "^registers $clock $corner count \\d+ min -?\[0-9.\]+ mean -?\[0-9.\]+ max -?\[0-9.\]+ spread \[0-9.\]+$"
    if {![llength [lsearch -regexp $lines $pattern]]} {
      stop "no register figures for $clock in $part"
    }
    if {![llength [lsearch -regexp $lines "^port_registers $clock $corner count \\d+ farthest_from_mean \[-+\]\[0-9.\]+ at "]]} {
      stop "no port register figures for $clock in $part"
    }
  }
  foreach line $lines {
    puts $report $line
  }
}
close $report

puts [format "%-5s %-22s %s" [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}] slvt_share \
  [format "%d of %d cells SLVT, %.1f%% (%.0f%% at most)" $slvt $cells $slvt_share $slvt_limit]]
puts "figures: $::env(OUT)"
if {$slvt_share > $slvt_limit} {
  exit 1
}
