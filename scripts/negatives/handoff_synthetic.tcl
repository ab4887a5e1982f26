# CI routes no top, so the synthetic top stands in for the hand-off views'
# negative tests once it has supply straps: one VDD strap on each of M1 to M8
# and an M9 strap for each supply, with one bump on each M9 strap.
# BASE_ODB is only read. OUT_ODB and OUT_BUMPS name the results.
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set notch_left [expr {[$die xMax] - [$die dx] / 3}]
set notch_bottom [expr {[$die yMax] - [$die dy] / 3}]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# straps in the upper-left leg, clear of the notch
set bottom [expr {$notch_bottom + [dbu 5.0]}]
set top [expr {$notch_bottom + [dbu 45.0]}]
set x [dbu 150.0]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] $x $bottom [expr {$x + [dbu 0.5]}] $top STRIPE
  set x [expr {$x + [dbu 2.0]}]
}

set points {}
set x [dbu 30.0]
foreach net {VDD VSS VDD_SENSOR} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer M9] $x $bottom [expr {$x + [dbu 1.6]}] $top STRIPE
  set center [ord::dbu_to_microns [expr {$x + [dbu 0.8]}]]
  set pad {}
  set first [expr {[ord::dbu_to_microns $notch_bottom] + 10.0}]
  for {set y $first} {$y <= $first + 16.0} {set y [expr {$y + 2.0}]} {
    lappend pad [format {["M9", %.3f, %.3f]} $center $y]
  }
  dict set points $net $pad
  set x [expr {$x + [dbu 7.2]}]
}

write_db $::env(OUT_ODB)
set out [open $::env(OUT_BUMPS) w]
puts $out "\[power\]"
dict for {net pad} $points {
  puts $out "sources.$net = \[[join $pad {, }]\]"
}
close $out
puts "handoff_synthetic: wrote $::env(OUT_ODB) and $::env(OUT_BUMPS)"
