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

# Cells and macros with the grid and wires hidden. save_image takes the settings itself, since a session
# without a window ignores set_display_controls.
set options {}
foreach control {Layers/* Nets/Power Nets/Ground Nets/Signal Nets/Clock Tracks/* Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
foreach control {Instances/*} {
  lappend options -display_option [list $control true]
}

# Wires of one layer, when WIRES names it
if {[info exists ::env(WIRES)]} {
  foreach control [list Nets/Signal Nets/Clock Layers/$::env(WIRES)] {
    lappend options -display_option [list $control true]
  }
}
save_image -width 1600 {*}$options $::env(PNG)
