# Pass-through nets: from a stage-one flop through buffers and inverters to a stage-two flop.
# passthru_nets returns the number of paths found and their nets.

proc passthru_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match u_passthru.stage2_* [$inst getName]]} {
        return $nets
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return {}
    }
    set net $next
    lappend nets $net
  }
  return {}
}

proc passthru_nets {block} {
  set through {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![string match u_passthru.stage1_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set nets [passthru_chain [$iterm getNet]]
      if {[llength $nets]} {
        lappend through {*}$nets
        incr chains
      }
    }
  }
  return [list $chains $through]
}
