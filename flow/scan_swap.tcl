# Scan flops in place of plain ones, with scan_en on every SE pin. SI stays open until the chains are
# stitched after global placement.

source $::env(MCE_ROOT)/flow/scan_common.tcl

# From here on the repairs keep a buffer at every port.
source $::env(MCE_ROOT)/tools/port_buffers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Plain flops and their clocks
set flops {}
set clock_of [dict create]
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
    if {![string match ICG* [$master getName]]} {
      incr plain
      puts "scan_swap.tcl: [$inst getName] ([$master getName]) has no scan twin and stays out of the chains"
    }
    continue
  }
  lappend flops $inst
  dict set clock_of $inst [mce_clock_port $inst]
}

# Synchronizers: a flop whose D comes straight from another clock or an asynchronous port starts one.
# Each stage that only feeds the next one stays a plain flop, so no chain runs through a first stage.
set excluded [dict create]
foreach inst $flops {
  set clock [dict get $clock_of $inst]
  lassign [mce_source_of [$inst findITerm D]] kind source
  if {$kind eq "inst"} {
    set source_clock [mce_clock_port $source]
    if {$source_clock eq ""} continue
  } elseif {$kind eq "port"} {
    set source_clock [mce_port_clock $source]
  } else {
    continue
  }
  if {$source_clock eq $clock} continue
  set stage $inst
  while {1} {
    set load [mce_single_load [[$stage findITerm QN] getNet]]
    if {$load eq "" || [[$load getMTerm] getName] ne "D"} break
    set next [$load getInst]
    if {![dict exists $clock_of $next] || [dict get $clock_of $next] ne $clock} break
    dict set excluded $stage 1
    set stage $next
  }
}

# Swap the rest. The twin has two more pins, so it is a new instance that takes over the name and nets.
set swapped 0
foreach inst $flops {
  if {[dict exists $excluded $inst]} continue
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour
  set name [$inst getName]
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan_swap.tcl: $swapped scan flops, [dict size $excluded] synchronizer stages and $plain other registers left plain"

# Clock gates from synthesis come with their test enable tied low. scan_en opens them during shift, as it
# does the flops' scan inputs, and capture keeps them working.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "scan_swap.tcl: [$inst getName] has no net on its test enable"
  }
  set tied 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  $pin disconnect
  $pin connect $scan_enable
  incr opened
}

# Tie cells left without a load
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr ties
}
puts "scan_swap.tcl: $opened clock gates opened by scan_en in shift, $ties tie cells left without a load removed"
