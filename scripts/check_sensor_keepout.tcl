# usage: KEEPOUT_ODB=top.odb [KEEPOUT_TCL=views/fbc_sensor_keepout.tcl] openroad -exit scripts/check_sensor_keepout.tcl
# The database is only read, never written.
set keepout_tcl [expr {[info exists ::env(KEEPOUT_TCL)] ? $::env(KEEPOUT_TCL) : "views/fbc_sensor_keepout.tcl"}]
read_db $::env(KEEPOUT_ODB)
set block [ord::get_db_block]
set sensor_inst [$block findInst u_sensor]
if {$sensor_inst eq "NULL"} {
  puts "FAIL no instance u_sensor in $::env(KEEPOUT_ODB)"
  exit 1
}
set sensor [$sensor_inst getBBox]

proc box_text {box} {
  format {(%.3f %.3f) (%.3f %.3f)} {*}[lmap value $box {ord::dbu_to_microns $value}]
}

# blockages that hold the sensor, obstructions over it and the rows beside it
proc keepout_state {block sensor} {
  set blockages {}
  set obstructions {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$sensor xMin] && [$box yMin] <= [$sensor yMin]
        && [$box xMax] >= [$sensor xMax] && [$box yMax] >= [$sensor yMax]} {
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] < [$sensor xMax] && [$box xMax] > [$sensor xMin]
        && [$box yMin] < [$sensor yMax] && [$box yMax] > [$sensor yMin]} {
      lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list {*}[$row getOrigin] [$row getSiteCount] [$row getOrient]]
  }
  return [list [lsort $blockages] [lsort $obstructions] [lsort $rows]]
}

set flow [keepout_state $block $sensor]
lassign $flow blockages obstructions
if {[llength $blockages] != 1} {
  puts "FAIL [llength $blockages] placement blockages around u_sensor in the flow's top, 1 expected"
  exit 1
}
set keepout [lindex $blockages 0]
lassign $keepout left bottom right top
puts "flow: keep-out [box_text $keepout], obstructions on [lsort -unique [lmap item $obstructions {lindex $item 0}]]"

# the flow's keep-out taken off
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] < [$sensor xMax] && [$box xMax] > [$sensor xMin]
      && [$box yMin] < [$sensor yMax] && [$box yMax] > [$sensor yMin]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# A row that the flow split ends within a site west of the keep-out and
# goes on within a site east of it. The flow's later row cuts rename the
# parts, so rows are matched and compared by place and size only.
set pairs {}
foreach row [$block getRows] {
  set west_box [$row getBBox]
  set pitch [$row getSpacing]
  if {[$west_box yMax] <= $bottom || [$west_box yMin] >= $top
      || [$west_box xMax] > $left || [$west_box xMax] <= $left - $pitch} {
    continue
  }
  foreach east [$block getRows] {
    set east_box [$east getBBox]
    if {[$east_box yMin] == [$west_box yMin] && [$east_box xMin] >= $right
        && [$east_box xMin] < $right + $pitch && [$east getOrient] eq [$row getOrient]} {
      lappend pairs $row $east
      break
    }
  }
}
set joined 0
foreach {row east} $pairs {
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set sites [expr {([[$east getBBox] xMax] - $x) / $pitch}]
  odb::dbRow_destroy $east
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $pitch
  incr joined
}
puts "flow: $joined rows joined across the keep-out"

# the delivered keep-out
source $keepout_tcl
set made [fbc_sensor_keepout u_sensor]
set delivered [keepout_state $block $sensor]

set failures 0
foreach part {blockages obstructions rows} expected $flow found $delivered {
  set missing [lmap item $expected {expr {$item in $found ? [continue] : $item}}]
  set extra [lmap item $found {expr {$item in $expected ? [continue] : $item}}]
  if {[llength $missing] || [llength $extra]} {
    puts "FAIL $part: [llength $missing] of the flow's missing, [llength $extra] not the flow's"
    foreach item [lrange $missing 0 4] {
      puts "  flow only: $item"
    }
    foreach item [lrange $extra 0 4] {
      puts "  $keepout_tcl only: $item"
    }
    incr failures
  } else {
    puts "ok   $part: [llength $found] as the flow made them"
  }
}
if {$made ne $keepout} {
  puts "FAIL $keepout_tcl returns [box_text $made], the flow's keep-out is [box_text $keepout]"
  incr failures
}

if {$failures} {
  puts "check_sensor_keepout: fail"
  exit 1
}
puts "check_sensor_keepout: pass, keep-out [box_text $keepout]"
