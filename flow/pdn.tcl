# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh with the block's pins on M9

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Sign-off of run p22 read a static drop of 6.04% on VDD (5.75% on VSS) at 132 mW with M5 at 0.12 um every
# 10.8 um and M7 to M9 every 21.6 um. An estimate of the drop on that routed layout with the same
# instance power (flow's grid analysis, our layer resistances) gave 5.85% for that grid, 4.42% with
# M7 to M9 every 10.8 um, 2.32% with M5 every 5.4 um as well and 1.81% with those M5 straps 0.216 um
# wide, which carry more V4 and V5 cuts. The M5 and M7 straps take about a tenth of those layers,
# which the global route of run p22 filled to 23% and 22%. M6 stays as it was: the pass-through and
# the columns use it (42%).
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays put V6 and V8 cuts closer than the kit's spacing rules allow, so their pitch is
# given here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: supply pins on M4, joined to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
