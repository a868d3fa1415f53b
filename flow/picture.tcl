# Picture of a placed or routed DEF: openroad -exit flow/picture.tcl, with DEF and PNG set

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Cells and macros, without the power grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
save_image -width 1200 $::env(PNG)
