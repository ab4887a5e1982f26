# Keep-out of fbc_sensor for the flow that places it. LEF cannot carry a
# halo outside the macro's SIZE, so the halo travels beside the LEF in this
# file, which is delivered with the sensor's views. After placing an
# instance, source this file and call fbc_sensor_keepout with the instance's
# name in the OpenROAD session. It blocks placement within 6 um of the
# macro, cuts the rows there, and obstructs M1 to M5 over the macro and its
# halo. The power grid must leave the same box free of core straps on its
# own, as the LEF has no strap rule either.

proc fbc_sensor_keepout {instance} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "fbc_sensor_keepout: no instance $instance"
  }
  if {[[$inst getMaster] getName] ne "fbc_sensor"} {
    error "fbc_sensor_keepout: $instance is a [[$inst getMaster] getName], not an fbc_sensor"
  }
  if {![$inst isPlaced]} {
    error "fbc_sensor_keepout: $instance is not placed"
  }

  # The placed box already follows the orientation, and the halo is the same
  # on all four sides.
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu 6.0]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]

  # rows split around the keep-out, so that no tap or filler lands in it
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top
        || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {($left - $x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$x + (($right - $x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($row_end - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }

  odb::dbBlockage_create $block $left $bottom $right $top
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
  }
  return [list $left $bottom $right $top]
}
