# Rows that cross the box are split around it, and the box gets a placement
# blockage and a routing blockage on each layer named. Coordinates in um.
proc keep_out {left bottom right top layers} {
  set block [ord::get_db_block]
  set box_left [ord::microns_to_dbu $left]
  set box_bottom [ord::microns_to_dbu $bottom]
  set box_right [ord::microns_to_dbu $right]
  set box_top [ord::microns_to_dbu $top]

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $box_bottom || [$row_box yMin] >= $box_top
        || [$row_box xMax] <= $box_left || [$row_box xMin] >= $box_right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {($box_left - $x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$x + (($box_right - $x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($row_end - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }

  create_blockage -region [list $left $bottom $right $top]
  foreach name $layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      $box_left $box_bottom $box_right $box_top
  }
}
