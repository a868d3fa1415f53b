# Before the clock tree: SRAM clock pins come off their nets, so that the tree builder gives them no tree
# of their own, and clock wires are estimated on M5.
#
# The builder would put the SRAMs on a separate macro tree that arrives well before the registers. We
# keep, for each SRAM, the registers that shared its clock net, and cts_post.tcl hangs the SRAM on the
# leaf net of the nearest of them.

global mce_sram_clocks
set block [ord::get_db_block]
set mce_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts_pre.tcl: [$inst getName] has no clock net"
  }
  set net [$pin getNet]
  set peers {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    set master [$other getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    lappend peers [$other getName]
  }
  lappend mce_sram_clocks [list [$inst getName] [$net getName] $peers]
  $pin disconnect
}
puts "cts_pre.tcl: [llength $mce_sram_clocks] SRAM clock pins taken off for the tree"

set_wire_rc -clock -layer M5
