# Parasitics, LEF abstract and netlist with supplies of the final layout, read from its DEF

source $::env(VIEWS_PLATFORM)
set out $::env(VIEWS_OUT)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)
write_db $::env(VIEWS_DB)

# Liberty only sets the units of the platform's via resistances.
foreach lib $ss_libs {
  read_liberty $lib
}
source $set_rc

# Extraction with the kit's rules, which hold one set for every corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/mce_top.spef

# The abstract blocks every layer in use over the whole die, apart from the pins.
write_abstract_lef -bloat_occupied_layers $out/mce_top.lef
write_verilog -include_pwr_gnd $out/mce_top.pg.v
