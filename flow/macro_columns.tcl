# SRAM columns of the south band, west to east: source store, above-row store (two columns facing a
# channel), list store, incoming and collocated motion (two columns facing a channel), source store.
# Returns {left right} in um for each of the seven columns.
#
# Each channel takes the pin walls of four SRAMs and the hold buffers of their inputs. At 10 um the
# above-row channel overflowed in global routing after the repair (19 edges, all beside and above it,
# run p12).
proc macro_columns {core_left core_right} {
  set width 16.72
  set strip 12.0
  set channel 16.0
  set west_edge [expr {$core_left + $strip + 2.0}]
  set east_edge [expr {$core_right - $strip - 2.0 - $width}]
  set inner [expr {$east_edge - ($west_edge + $width)}]
  set gap [expr {($inner - 5.0 * $width - 2.0 * $channel) / 4.0}]
  set lefts [list $west_edge]
  set x [expr {$west_edge + $width + $gap}]
  foreach step [list $channel $gap $gap $channel $gap] {
    lappend lefts $x
    set x [expr {$x + $width + $step}]
  }
  lappend lefts $east_edge
  set columns {}
  foreach left $lefts {
    set left [expr {round($left / 0.054) * 0.054}]
    lappend columns [list $left [expr {$left + $width}]]
  }
  return $columns
}
