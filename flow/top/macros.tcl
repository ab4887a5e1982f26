# The lanes stand as two mirrored pairs in the lower part of the die, flush
# with its west, south and east edges, each pair stacked with a plain channel.
# Their pins are on the lane's east edge, so the pairs are mirrored to face
# the spine between them. The sensor sits in the middle of the spine, between
# the four inner corners, where the lanes have no pins.

source [file join [file dirname [info script]] keepout.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set die [$block getDieArea]
set notch_bottom [ord::dbu_to_microns [expr {[$die yMax] - [$die dy] / 3}]]

set lane_master [[$block findInst u_lane_0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set channel $::env(TOP_LANE_CHANNEL)

# lanes
set west $core_left
set east [expr {$core_right - $lane_width}]
set lower $core_bottom
set upper [expr {$core_bottom + $lane_height + $channel}]
place_macro -macro_name u_lane_0 -location [list $west $lower] -orientation R0
place_macro -macro_name u_lane_1 -location [list $west $upper] -orientation MX
place_macro -macro_name u_lane_2 -location [list $east $lower] -orientation MY
place_macro -macro_name u_lane_3 -location [list $east $upper] -orientation R180
if {$upper + $lane_height > $notch_bottom} {
  error "macros: the upper lanes reach [expr {$upper + $lane_height}] um, above the notch at $notch_bottom um"
}

# plain channels between the lanes of a pair
set lane_0 [[$block findInst u_lane_0] getBBox]
set lane_1 [[$block findInst u_lane_1] getBBox]
set lane_2 [[$block findInst u_lane_2] getBBox]
set lane_3 [[$block findInst u_lane_3] getBBox]
keep_out [ord::dbu_to_microns [$lane_0 xMin]] [ord::dbu_to_microns [$lane_0 yMax]] \
  [ord::dbu_to_microns [$lane_1 xMax]] [ord::dbu_to_microns [$lane_1 yMin]] {}
keep_out [ord::dbu_to_microns [$lane_2 xMin]] [ord::dbu_to_microns [$lane_2 yMax]] \
  [ord::dbu_to_microns [$lane_3 xMax]] [ord::dbu_to_microns [$lane_3 yMin]] {}

# sensor
set sensor_master [[$block findInst u_sensor] getMaster]
set sensor_width [ord::dbu_to_microns [$sensor_master getWidth]]
set sensor_height [ord::dbu_to_microns [$sensor_master getHeight]]
set spine_left [ord::dbu_to_microns [$lane_0 xMax]]
set spine_right [ord::dbu_to_microns [$lane_2 xMin]]
set channel_middle [expr {([ord::dbu_to_microns [$lane_0 yMax]] + [ord::dbu_to_microns [$lane_1 yMin]]) / 2.0}]
set sensor_x [expr {($spine_left + $spine_right - $sensor_width) / 2.0}]
set sensor_y [expr {$channel_middle - $sensor_height / 2.0}]
place_macro -macro_name u_sensor -location [list $sensor_x $sensor_y] -orientation R0

# no cells within the halo, and no signal below M6 over the sensor and its halo
set halo $::env(TOP_SENSOR_HALO)
set sensor [[$block findInst u_sensor] getBBox]
set halo_left [expr {[ord::dbu_to_microns [$sensor xMin]] - $halo}]
set halo_right [expr {[ord::dbu_to_microns [$sensor xMax]] + $halo}]
if {$halo_left < $spine_left || $halo_right > $spine_right} {
  error "macros: the sensor halo from $halo_left to $halo_right um does not fit the spine from $spine_left to $spine_right um"
}
keep_out $halo_left [expr {[ord::dbu_to_microns [$sensor yMin]] - $halo}] \
  $halo_right [expr {[ord::dbu_to_microns [$sensor yMax]] + $halo}] {M1 M2 M3 M4 M5}
