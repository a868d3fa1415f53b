# Scan chains by location after global placement: 39 on core_clk and one on hclk, at most 600 flops each.
# Each core chain takes one slab of the die, west to east, and runs up its west half and down its east
# half, so both ends lie near the south edge where the scan ports are.

source $::env(MCE_ROOT)/flow/scan_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set longest 600
set core_chains 39

# Scan flops by clock
set by_clock [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [mce_clock_port $inst]
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$clock'"
  }
  dict lappend by_clock $clock $inst
}
set core_flops [dict get $by_clock core_clk]
set fabric_flops [dict get $by_clock hclk]
# Chains over the limit are still stitched, so that the layout goes on, and the floorplan check fails them.
set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
if {[llength $fabric_flops] > $longest} {
  puts "scan_stitch.tcl: warning: [llength $fabric_flops] hclk flops make a chain longer than $longest"
}
if {$per_chain > $longest} {
  puts "scan_stitch.tcl: warning: [llength $core_flops] core_clk flops make chains of $per_chain, over $longest"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a group and down its east half
proc snake {insts} {
  if {![llength $insts]} {
    return {}
  }
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set by_x [lsort -integer -index 1 $placed]
  set middle [lindex $by_x [expr {[llength $by_x] / 2}] 1]
  set up {}
  set down {}
  foreach entry $placed {
    if {[lindex $entry 1] < $middle} {
      lappend up $entry
    } else {
      lappend down $entry
    }
  }
  set order {}
  foreach entry [lsort -integer -index 2 $up] {
    lappend order [lindex $entry 0]
  }
  foreach entry [lsort -integer -decreasing -index 2 $down] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Slabs of equal count by x
set by_x {}
foreach inst $core_flops {
  lappend by_x [list $inst [lindex [centre $inst] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set slab {}
  foreach entry [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    lappend slab [lindex $entry 0]
  }
  lappend chains [snake $slab]
}
lappend chains [snake $fabric_flops]

# Names of new nets and buffers carry no brackets (scan_out_4_net): the power analysis of sign-off read
# scan_out[4]_scan_buffer back from the parasitics as a bus bit and stopped (run p20).
proc plain_name {name} {
  return [string map {[ _ ] {}} $name]
}

# A port's net, on its own: a port that shares a net with others, as the tied-off scan outputs may, gets
# a net of its own first.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net [odb::dbNet_create $block "[plain_name $name]_net"]
    $bterm connect $net
  }
  return $net
}

# The scan output is driven from the last flop through the port's buffer. A tie cell that fed it goes.
proc drive_port {name source_net} {
  set block [ord::get_db_block]
  set net [port_net $name]

  # The last of the tied outputs keeps the shared net, named after the first one (scan_out[0]), which a
  # reader of the DEF takes for that port: sign-off saw two drivers on scan_out[0].
  if {[$net getName] ne $name && [$block findNet "[plain_name $name]_net"] eq "NULL"} {
    $net rename "[plain_name $name]_net"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input connect $source_net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      set tie [[$old getFirstOutput] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    return
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    $driver disconnect
    if {[$driver getNet] eq "NULL"} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[plain_name $name]_buffer"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  set last [[$source_net getFirstOutput] getInst]
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach order $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_port "scan_out\[$chain\]" $previous
  set clock [expr {$chain < $core_chains ? "core_clk" : "hclk"}]
  puts $report "$chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr chain
}
close $report

# New buffers join the supplies
global_connect
puts "scan_stitch.tcl: [llength $core_flops] core_clk flops in $core_chains chains of up to $per_chain, [llength $fabric_flops] hclk flops in one"
