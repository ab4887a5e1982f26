set block [ord::get_db_block]
set sensor [[$block findInst u_sensor] getBBox]
set halo [ord::microns_to_dbu $::env(TOP_SENSOR_HALO)]

# The sensor's ground joins the core grid at one point. Its south M8 strap of
# VSS runs on west over the halo to the nearest core M7 strap of VSS, joined
# there by a copy of the core grid's own M7 to M8 via.
proc supply_boxes {net layer} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found $box
      }
    }
  }
  return $found
}

set sensor_strap {}
foreach box [supply_boxes VSS M8] {
  if {[$box xMin] >= [$sensor xMin] && [$box xMax] <= [$sensor xMax]
      && ($sensor_strap eq {} || [$box yMin] < [$sensor_strap yMin])} {
    set sensor_strap $box
  }
}
set core_strap {}
foreach box [supply_boxes VSS M7] {
  if {$sensor_strap ne {} && [$box xMax] < [$sensor xMin] - $halo
      && [$box yMin] <= [$sensor_strap yMin] && [$box yMax] >= [$sensor_strap yMax]
      && ($core_strap eq {} || [$box xMax] > [$core_strap xMax])} {
    set core_strap $box
  }
}
set core_via {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {$core_via eq {} && [$box isVia] && [$box getBlockVia] ne "NULL"
        && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"
        && [[[$box getBlockVia] getTopLayer] getName] eq "M8"} {
      set core_via [$box getBlockVia]
    }
  }
}
if {$sensor_strap eq {} || $core_strap eq {} || $core_via eq {}} {
  error "pdn: no way to join the sensor's ground to the core grid"
}
set tie [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $tie [[ord::get_db_tech] findLayer M8] [$core_strap xMin] [$sensor_strap yMin] \
  [$sensor_strap xMin] [$sensor_strap yMax] STRIPE
odb::dbSBox_create $tie $core_via [expr {([$core_strap xMin] + [$core_strap xMax]) / 2}] \
  [expr {([$sensor_strap yMin] + [$sensor_strap yMax]) / 2}] STRIPE

# the sensor's own supply pin on its bump strap
set bump [lindex [supply_boxes VDD_SENSOR M9] 0]
set bterm [odb::dbBTerm_create [$block findNet VDD_SENSOR] VDD_SENSOR]
$bterm setSigType POWER
$bterm setIoType INOUT
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M9] [$bump xMin] [$bump yMin] [$bump xMax] [$bump yMax]
$bpin setPlacementStatus FIRM
