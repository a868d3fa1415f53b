# Estimate of the static drop on VDD for a variant of the power grid, used to choose the grid; it is
# no check, and sign-off's ir check judges the layout. Read by the flow's OpenROAD with
#   ODB=routed database  POWER=file of "instance watts" lines  VARIANT=grid script or "base"  OUT=csv
# The grid script replaces the database's grid (pdngen -ripup and -reset, then the script, then
# pdngen). Layer resistances are the extraction rules' sheet and cut resistances, in ohms; the
# supplies are the block's M9 pins.
read_db $::env(ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
if {$::env(VARIANT) ne "base"} {
  pdngen -ripup
  pdngen -reset
  source $::env(VARIANT)
  pdngen
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set block [ord::get_db_block]
set file [open $::env(POWER)]
set powered 0
while {[gets $file line] >= 0} {
  lassign $line name watts
  if {[$block findInst $name] ne "NULL"} {
    set_pdnsim_inst_power -inst $name -power $watts
    incr powered
  }
}
close $file
if {$powered == 0} {
  puts "grid_estimate.tcl: no instance of the power file is in the database"
  exit 1
}
puts "grid_estimate.tcl: $powered instances powered"
analyze_power_grid -net VDD -voltage_file $::env(OUT)
