# Leaf clock nets kept off the SRAMs
#
# Over the SRAMs M6 is the only horizontal layer, and the pass-through fills it. A leaf net whose
# registers lie across an SRAM from their buffer was routed round that crowd: in run p32 the router took
# clknet_0_u_list__02322_ 115 um for sinks 27 um apart, and five list-builder registers read 64.6 ps of
# clock slew at TT, where 60 is allowed. Each group of such registers gets a buffer of its own beside
# it, fed from the leaf buffer's input, so that the crossing is made on a tree net ahead of a buffer.

set block [ord::get_db_block]
set ::mce_split_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::mce_split_macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc segment_crosses {x0 y0 x1 y1 left bottom right top} {
  if {$y0 == $y1} {
    return [expr {$y0 > $bottom && $y0 < $top && min($x0, $x1) < $right && max($x0, $x1) > $left}]
  }
  return [expr {$x0 > $left && $x0 < $right && min($y0, $y1) < $top && max($y0, $y1) > $bottom}]
}

# Macros that both L-shaped routes between two points pass over
proc crossed_macros {x0 y0 x1 y1} {
  set crossed {}
  foreach macro $::mce_split_macros {
    lassign $macro name left bottom right top
    set box [list $left $bottom $right $top]
    set first [expr {[segment_crosses $x0 $y0 $x1 $y0 {*}$box] || [segment_crosses $x1 $y0 $x1 $y1 {*}$box]}]
    set second [expr {[segment_crosses $x0 $y0 $x0 $y1 {*}$box] || [segment_crosses $x0 $y1 $x1 $y1 {*}$box]}]
    if {$first && $second} {
      lappend crossed $name
    }
  }
  return [lsort $crossed]
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|CKINV)} [[[$driver getInst] getMaster] getName]]} continue
  lappend leaf_nets $net
}

set split_count 0
set moved_count 0
foreach net $leaf_nets {
  set driver [$net getFirstOutput]
  set leaf_buffer [$driver getInst]
  set master [$leaf_buffer getMaster]
  set feed [[$leaf_buffer findITerm A] getNet]
  lassign [pin_centre $driver] dx dy

  # Where the buffer's input is a clock port's own net, a split buffer fed from it would hang a branch
  # across the die on the port. In run p41 clock gate u_ahb.clockgate$_65 on the root net of hclk was
  # split so: the port net took 17.8 fF, the root buffer's input 144 ps of slew at SS, the whole hclk
  # tree about 50 ps more insertion, and the timing model read the AHB ports up to 6 ps apart from the
  # block. Such a split buffer is fed from the net itself, one buffer later.
  set source $feed
  if {[llength [$feed getBTerms]]} {
    set source $net
  }

  set groups [dict create]
  set sink_count [expr {[llength [$net getITerms]] - 1}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink_master [[$iterm getInst] getMaster]
    if {[$sink_master isBlock] || [regexp {^(BUF|CKINV)} [$sink_master getName]]} continue
    lassign [pin_centre $iterm] sx sy
    set crossed [crossed_macros $dx $dy $sx $sy]
    if {[llength $crossed]} {
      dict lappend groups $crossed $iterm
    }
  }

  # A clock gate that fed one buffer beside it now drives a wire across the SRAM as well. In run p33's
  # first tree the gates of one drive strength put the far registers up to 95 ps after the mean.
  set gate_pin [$feed getFirstOutput]
  if {[dict size $groups] && $gate_pin ne "NULL" && [string match ICGx1_* [[[$gate_pin getInst] getMaster] getName]]} {
    set gate [$gate_pin getInst]
    set stronger [[ord::get_db] findMaster [regsub {^ICGx1_} [[$gate getMaster] getName] ICGx4_]]
    if {$stronger eq "NULL"} {
      error "clock_split.tcl: no four-times clock gate for [$gate getName]"
    }
    $gate swapMaster $stronger
  }

  dict for {crossed sinks} $groups {
    set index [incr split_count]
    set buffer [odb::dbInst_create $block $master "clkbuf_split_$index"]
    set split_net [odb::dbNet_create $block "clknet_split_$index"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $split_net

    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [pin_centre $iterm] sx sy
      lappend xs $sx
      lappend ys $sy
      $iterm disconnect
      $iterm connect $split_net
      incr moved_count
    }
    set middle [expr {[llength $sinks] / 2}]
    set bx [expr {round([lindex [lsort -real $xs] $middle] - [$master getWidth] / 2.0)}]
    set by [expr {round([lindex [lsort -real $ys] $middle] - [$master getHeight] / 2.0)}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    puts [format "clock_split.tcl: %s %d of %d sinks of %s across %s" [$buffer getName] [llength $sinks] \
      $sink_count [$net getName] [join $crossed ,]]
  }
}
puts "clock_split.tcl: $moved_count sinks on $split_count new leaf buffers"
global_connect
detailed_placement
