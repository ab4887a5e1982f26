# Pins face the spine on the east edge. The north half stays free, beside the
# slope banks and towards the sensor's keep-out at the top level.

# Pins take every third M4 track, which starts at 0.012 um with a pitch of
# 0.048 um, and returns the track after the group.
proc place_group {names edge_x track} {
  foreach name $names {
    set y [expr {0.012 + $track * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list [expr {$edge_x - 0.12}] $y] \
      -pin_size {0.24 0.024} -force_to_die_boundary
    incr track 3
  }
  return $track
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

set edge_x [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set gap 12
set track 40

# tile input
set track [place_group [list tile_ready in_valid in_first {*}[bus in_data 120]] $edge_x $track]

# reset, scan and clock
set track [place_group {rst_n scan_en scan_in[0] scan_in[1]} $edge_x [expr {$track + $gap}]]
set track [place_group clk $edge_x [expr {$track + $gap}]]
set track [place_group {scan_out[0] scan_out[1]} $edge_x [expr {$track + $gap}]]

# burst output
place_group [list burst_pull burst_ready out_valid out_last {*}[bus out_data 128]] \
  $edge_x [expr {$track + $gap}]
