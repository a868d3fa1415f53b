# Bad input for the floorplan check: a placed DEF with one SRAM turned by 90 degrees and one pass-through
# input moved to the north edge. tclsh tests/cases/bad_floorplan.tcl GOOD.def BAD.def
lassign $argv good bad
set channel [open $good]
set text [read $channel]
close $channel

regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height
regsub {(- \S+ fakeram_256x64 \+ FIXED \( \d+ \d+ \)) \w+ ;} $text {\1 W ;} text
regsub {(- recon_in_data\[0\] \+ NET[^;]*?\+ FIXED \( )\d+ \d+ \) \w+ ;} $text "\\1[expr {$width / 2}] [expr {$height - 42}] ) N ;" text

set channel [open $bad w]
puts -nonewline $channel $text
close $channel
