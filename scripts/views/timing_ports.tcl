# Setup and hold slack through every port: of the flat routed block with its own SDC, or, given a model,
# of the model in a top of its own with the views' SDC. Ports that reach no pin are marked by their fanout.

source $::env(VIEWS_PLATFORM)
set corner [string tolower $::env(VIEWS_CORNER)]

suppress_message STA 1212
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
if {[info exists ::env(VIEWS_MODEL)]} {
  foreach lef [list $tech_lef {*}$cell_lefs $::env(VIEWS_ABSTRACT)] {
    read_lef $lef
  }
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_NETLIST)
  link_design mce_shell
} else {
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set out [open $::env(VIEWS_SLACKS) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set fanout [llength [$net getITerms]]
  puts $out "$name\t[get_property $port direction]\t[get_property $port slack_max]\t[get_property $port slack_min]\t$fanout"
}
close $out

if {[info exists ::env(VIEWS_REPORT)]} {
  foreach port $::env(VIEWS_REPORT) {
    report_checks -path_delay min_max -through [get_ports $port] -format full_clock_expanded -fields {slew cap}
  }
}
