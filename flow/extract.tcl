# Extraction of a routed DEF in OpenROAD, for the ECO's timing: MCE_DEF=... MCE_SPEF=... openroad -exit extract.tcl
# Run from the flow's environment, which gives the LEFs, the rules file and the platform's RC settings.
#
# The router's own extraction finds 8.4% more wire capacitance from the same rules (Physical plan, Timing
# closure), which made the ECO read hold on input paths up to 6.2 ps better than sign-off. This is
# OpenROAD's extraction of the DEF with the platform's via resistances, as sign-off's.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MCE_DEF)

# Via resistances from the platform's settings, in kohm there
set tech [ord::get_db_tech]
set channel [open $::env(SET_RC_TCL)]
set vias 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name resistance]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "extract.tcl: no layer $name"
    }
    $layer setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $channel
if {$vias == 0} {
  error "extract.tcl: no via resistance in $::env(SET_RC_TCL)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MCE_SPEF)
