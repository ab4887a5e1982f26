# CI builds no floorplan, so the synthetic top gets the top grid's M8 and M9
# straps for the bump check: VDD M9 every 7.2 um from 6.68 um and M8 every
# 10.8 um from 13.88 um, VSS 2 um west and south of them, none in the notch,
# and one VDD_SENSOR strap over the sensor.
# BASE_ODB is only read. OUT_ODB names the result.
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set notch_left [expr {[$die xMax] - [$die dx] / 3}]
set notch_bottom [expr {[$die yMax] - [$die dy] / 3}]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc strap {net layer x0 y0 x1 y1} {
  set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

set half [dbu 0.8]
set low [dbu 1.08]
set high [expr {[$die yMax] - [dbu 1.08]}]
set right [expr {[$die xMax] - [dbu 1.08]}]
foreach {net offset} {VDD 0.0 VSS -2.0} {
  for {set x [dbu [expr {6.68 + $offset}]]} {$x + $half < $right} {incr x [dbu 7.2]} {
    set top [expr {$x + $half > $notch_left ? $notch_bottom : $high}]
    strap $net M9 [expr {$x - $half}] $low [expr {$x + $half}] $top
  }
  for {set y [dbu [expr {13.88 + $offset}]]} {$y + $half < $high} {incr y [dbu 10.8]} {
    set end [expr {$y + $half > $notch_bottom ? $notch_left : $right}]
    strap $net M8 $low [expr {$y - $half}] $end [expr {$y + $half}]
  }
}
set sensor [[$block findInst u_sensor] getBBox]
set middle [expr {([$sensor xMin] + [$sensor xMax]) / 2}]
strap VDD_SENSOR M9 [expr {$middle - $half}] [$sensor yMin] [expr {$middle + $half}] [$sensor yMax]

write_db $::env(OUT_ODB)
puts "bumps_synthetic: wrote $::env(OUT_ODB)"
