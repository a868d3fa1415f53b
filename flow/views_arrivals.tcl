# Clock arrivals at the register that the port budgets count from at one corner, in sign-off's timer
# with the block's own SDC

source $::env(VIEWS_PLATFORM)
set corner [string tolower $::env(VIEWS_CORNER)]
set out $::env(VIEWS_OUT)

suppress_message STA 1212
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $out/mce_top.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_BLOCK_SDC)

set arrivals [open $::env(VIEWS_ARRIVALS) w]
foreach clock {core_clk hclk} {
  set pin [lindex [at_mean_arrival $clock] 3]
  puts $arrivals "$clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  puts "$corner $clock reference [get_full_name $pin]"
}

close $arrivals
