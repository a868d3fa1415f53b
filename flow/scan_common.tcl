# Shared by scan_swap.tcl and scan_stitch.tcl

# Name of the clock port behind a register's clock pin, through buffers, inverters and clock gates
proc mce_clock_port {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Clock port that launches a port's data
proc mce_port_clock {name} {
  if {[string match ahb_* $name] || $name eq {scan_in[39]}} {
    return hclk
  }
  if {$name in {core_rst_n scan_mode scan_en}} {
    return ""
  }
  return core_clk
}

# The register or port that drives a pin, through buffers and inverters: {inst INST} or {port NAME}
proc mce_source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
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
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return [list inst $inst]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# The one pin that a net feeds, through buffers and inverters with no other load; empty where it fans out
proc mce_single_load {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $load
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}
