# The memory controller's write-queue partition takes the upper-right third of
# the die's width and height. The notch gets no rows and is blocked for
# placement and for routing on every layer, so the block is an L.

source [file join [file dirname [info script]] keepout.tcl]

set die [[ord::get_db_block] getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set notch_left [expr {$die_right - [ord::dbu_to_microns [$die dx]] / 3.0}]
set notch_bottom [expr {$die_top - [ord::dbu_to_microns [$die dy]] / 3.0}]

keep_out $notch_left $notch_bottom $die_right $die_top {M1 M2 M3 M4 M5 M6 M7 M8 M9}
puts "floorplan: notch from ($notch_left, $notch_bottom) to ($die_right, $die_top)"
