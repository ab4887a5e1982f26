set block [ord::get_db_block]
set sensor [[$block findInst u_sensor] getBBox]
set halo [ord::microns_to_dbu $::env(TOP_SENSOR_HALO)]
set spacing [ord::microns_to_dbu 0.4]

# The sensor's ground joins the core grid at one point. One of its VSS M8
# straps runs out over the halo to the nearest core M7 strap of VSS, joined
# there by a copy of the core grid's own M7 to M8 via. Of the possible ties
# the shortest is taken that keeps 0.4 um from every other M8 shape, because
# the dense core M8 can end right beside the halo at the tie's height.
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

proc clear_of {tie boxes spacing} {
  lassign $tie x0 y0 x1 y1
  foreach box $boxes {
    if {[$box xMin] < $x1 + $spacing && [$box xMax] > $x0 - $spacing
        && [$box yMin] < $y1 + $spacing && [$box yMax] > $y0 - $spacing} {
      return 0
    }
  }
  return 1
}

set sensor_straps {}
foreach box [supply_boxes VSS M8] {
  if {[$box xMin] >= [$sensor xMin] && [$box xMax] <= [$sensor xMax]} {
    lappend sensor_straps $box
  }
}
set others {}
foreach net {VDD VSS VDD_SENSOR} {
  foreach box [supply_boxes $net M8] {
    if {$box ni $sensor_straps} {
      lappend others $box
    }
  }
}

set best {}
foreach strap $sensor_straps {
  foreach box [supply_boxes VSS M7] {
    if {[$box yMin] > [$strap yMin] || [$box yMax] < [$strap yMax]} {
      continue
    }
    if {[$box xMax] < [$sensor xMin] - $halo} {
      set tie [list [$box xMin] [$strap yMin] [$strap xMin] [$strap yMax]]
    } elseif {[$box xMin] > [$sensor xMax] + $halo} {
      set tie [list [$strap xMax] [$strap yMin] [$box xMax] [$strap yMax]]
    } else {
      continue
    }
    set length [expr {[lindex $tie 2] - [lindex $tie 0]}]
    if {[clear_of $tie $others $spacing] && ($best eq {} || $length < [lindex $best 0])} {
      set best [list $length $tie $box]
    }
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
if {$best eq {} || $core_via eq {}} {
  error "pdn: no clear way to join the sensor's ground to the core grid"
}
lassign $best length tie core_strap
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M8] {*}$tie STRIPE
odb::dbSBox_create $wire $core_via [expr {([$core_strap xMin] + [$core_strap xMax]) / 2}] \
  [expr {([lindex $tie 1] + [lindex $tie 3]) / 2}] STRIPE
puts "pdn: sensor ground tie of [ord::dbu_to_microns $length] um at y [ord::dbu_to_microns [lindex $tie 1]]"

# the sensor's own supply pin on its bump strap
set bump [lindex [supply_boxes VDD_SENSOR M9] 0]
set bterm [odb::dbBTerm_create [$block findNet VDD_SENSOR] VDD_SENSOR]
$bterm setSigType POWER
$bterm setIoType INOUT
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M9] [$bump xMin] [$bump yMin] [$bump xMax] [$bump yMax]
$bpin setPlacementStatus FIRM
