# Before the clock tree: placement regions dropped, SRAM clock pins taken off their nets, so that the
# tree builder gives them no tree of their own, and clock wires estimated on M5.
#
# The builder would put the SRAMs on a separate macro tree that arrives well before the registers. We
# keep, for each SRAM, the registers that shared its clock net, and sram_clocks.tcl hangs the SRAM on
# the branch of the nearest of them.

global mce_sram_clocks
set block [ord::get_db_block]

# The placement regions have done their work once the cells are placed. Left in place, they kept the
# tree's buffers, which join no group, out of the column band: the legalizer put the leaf buffers of
# the column registers on the band's lower edge, up to 45 um from their loads, with 80 ps of slew at
# the registers and a spread of 99 ps behind the clock gates (run p9).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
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
