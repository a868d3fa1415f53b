# Floorplan and scan targets on a placed DEF: openroad -exit scripts/check_floorplan.tcl
# Environment: DEF (placed layout), CHAINS (optional, 1 once the chains are stitched), CONFIG (flow settings,
# default flow/config.mk). Prints one line per check and exits 1 if any fails.

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failed 0

proc result {name ok text} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    set ::failed 1
  }
}

# Flow settings
set settings [dict create]
set channel [open $config]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel
set top [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set corners [expr {[dict exists $settings CORNERS] ? [dict get $settings CORNERS] : "unset"}]
result routing_layers [expr {$top eq "M7"}] "signals up to $top (M7 wanted)"
result corners [expr {$corners eq "slow fast"}] "placement corners: $corners"

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {[$die dx] / double([$die dy])}]
result die_aspect [expr {abs($aspect - 1.6) < 0.01}] [format "%.2f x %.2f um, %.3f to 1" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $cell_area / $core_area}]
result utilization [expr {$utilization >= 55.0 && $utilization <= 75.0}] [format "%.1f%% of the core (55 to 75%%)" $utilization]

# Macros: count, orientation, overlap and keep-out
result macro_count [expr {[llength $macros] == 12}] "[llength $macros] SRAMs (12 wanted)"
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {![llength $turned]}] [expr {[llength $turned] ? [join $turned ", "] : "all R0, R180, MX or MY"}]

set halo [expr {round(1.0 * $dbu)}]
set clashes {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend clashes "[$inst getName] outside the core"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$other isBlock]} {
      set inside [expr {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]}]
    } else {
      set inside [expr {[$obox xMin] < $x2 && [$obox xMax] > $x1 && [$obox yMin] < $y2 && [$obox yMax] > $y1}]
    }
    if {$inside && ![string match TAPCELL* [[$other getMaster] getName]]} {
      lappend clashes "[$other getName] in the keep-out of [$inst getName]"
    }
  }
}
result macro_keepout [expr {![llength $clashes]}] [expr {[llength $clashes] ? "[llength $clashes]: [join [lrange $clashes 0 4] {; }]" : "no overlap, no cell within 1 um of an SRAM"}]

# The pin edge of each SRAM faces at least 8 um of room before the next macro or the core edge
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  set room [expr {$pins_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    set obox [$other getBBox]
    if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
    if {$pins_west && [$obox xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$obox xMax])}]
    }
    if {!$pins_west && [$obox xMin] >= [$box xMax]} {
      set room [expr {min($room, [$obox xMin] - [$box xMax])}]
    }
  }
  if {$room < 8.0 * $dbu} {
    lappend blocked "[$inst getName] [format %.1f [expr {$room / $dbu}]] um"
  }
}
result macro_pin_room [expr {![llength $blocked]}] [expr {[llength $blocked] ? [join $blocked ", "] : "every pin edge faces 8 um or more"}]

# Supplies: every power and ground pin of every cell and SRAM on VDD or VSS
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {![llength $unconnected]}] [expr {[llength $unconnected] ? "[llength $unconnected]: [join [lrange $unconnected 0 4] {; }]" : "every supply pin on VDD or VSS"}]

# Pins by edge
set edges {
  north {ref0_* ref1_*}
  south {mot_* src_* ahb_* core_clk hclk core_rst_n scan_*}
  west {recon_in_*}
  east {recon_out_* dec_*}
}
set misplaced {}
set signal_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wanted ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > 7} {
    lappend signal_layers "$name on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$edge ne $wanted} {
    lappend misplaced "$name on $edge, $wanted wanted"
  }
}
result pin_edges [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced]: [join [lrange $misplaced 0 4] {; }]" : "every port on its edge, supply pins on M9"}]
result pin_layers [expr {![llength $signal_layers]}] [expr {[llength $signal_layers] ? [join [lrange $signal_layers 0 4] {; }] : "signal pins on M7 or below"}]

# Scan chains, traced from each scan output back through SI pins to its scan input
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $name]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# Whether a net reaches exactly one pin, a flop's D, through buffers and inverters with no other load
proc feeds_one_flop {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D"}]
    }
    set net [[$inst findITerm Y] getNet]
  }
  return 0
}

if {[info exists ::env(CHAINS)] && $::env(CHAINS) eq "1"} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set problems {}
  set stitched 0
  set longest 0
  for {set chain 0} {$chain < 40} {incr chain} {
    set wanted_clock [expr {$chain < 39 ? "core_clk" : "hclk"}]
    lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind item
    set length 0
    while {$kind eq "inst"} {
      if {![string match SDFH* [[$item getMaster] getName]]} {
        lappend problems "chain $chain passes [$item getName]"
        break
      }
      if {[clock_of $item] ne $wanted_clock} {
        lappend problems "chain $chain holds [$item getName] on [clock_of $item]"
      }
      # A synchronizer's first stage samples another clock and feeds only its next stage. It must stay
      # out of the chains. Held data behind a gated clock samples another clock too, but fans out.
      lassign [source_of [[$item findITerm D] getNet]] dkind ditem
      if {$dkind eq "inst" && [regexp {^(DFF|SDF)} [[$ditem getMaster] getName]] && [clock_of $ditem] ne $wanted_clock
          && [feeds_one_flop [[$item findITerm QN] getNet]]} {
        lappend problems "chain $chain holds the synchronizer stage [$item getName]"
      }
      incr length
      if {$length > 5000} break
      lassign [source_of [[$item findITerm SI] getNet]] kind item
    }
    if {$kind ne "port" || $item ne "scan_in\[$chain\]"} {
      lappend problems "chain $chain does not reach scan_in\[$chain\]"
    }
    if {$length > 600} {
      lappend problems "chain $chain holds $length flops, over 600"
    }
    set longest [expr {max($longest, $length)}]
    incr stitched $length
  }
  if {$stitched != $scan_flops} {
    lappend problems "$stitched of $scan_flops scan flops are in chains"
  }
  result scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? "[llength $problems]: [join [lrange $problems 0 4] {; }]" : "40 chains, $stitched flops, longest $longest"}]
}

if {$failed} {
  puts "check_floorplan: FAIL"
  exit 1
}
puts "check_floorplan: PASS"
