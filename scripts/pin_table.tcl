# Writes the pin table and the outline of the routed top as reStructuredText
# fragments for the integration notes.
#
# Usage: TOP_ODB=top.odb TOP_RUN=012 PINS_RST=doc/generated/pins.rst \
#   OUTLINE_RST=doc/generated/outline.rst openroad -exit -no_splash scripts/pin_table.tcl

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {TOP_ODB TOP_RUN PINS_RST OUTLINE_RST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(TOP_ODB)]} {
  fail "no database $::env(TOP_ODB)"
}
set run $::env(TOP_RUN)
file mkdir [file dirname $::env(PINS_RST)] [file dirname $::env(OUTLINE_RST)]

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(TOP_ODB) holds no block"
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# outline
# The notch is the upper-right third of the die in width and height, as the
# floorplan makes it, and the floorplan blocks it for placement.
set die [$block getDieArea]
set left [$die xMin]
set bottom [$die yMin]
set right [$die xMax]
set top [$die yMax]
set notch_left [expr {$right - ($right - $left) / 3}]
set notch_bottom [expr {$top - ($top - $bottom) / 3}]
set notch_found 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $notch_left && [$box yMin] <= $notch_bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
    set notch_left [$box xMin]
    set notch_bottom [$box yMin]
    set notch_found 1
  }
}
if {!$notch_found} {
  fail "no placement blockage covers the upper-right third of the die"
}

# pins
# Each signal pin must stand on one edge of the L, inside it, with one shape.
set edges {
  west        "west edge"             vertical
  notch_west  "notch's west edge"     vertical
  notch_south "notch's south edge"    horizontal
  south       "south edge"            horizontal
  east        "east edge"             vertical
  north       "north edge"            horizontal
}
foreach {edge title direction} $edges {
  set pins($edge) {}
}
set misses 0
set shape_sizes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    lappend shapes {*}[$bpin getBoxes]
  }
  if {[llength $shapes] != 1} {
    puts "FAIL $name has [llength $shapes] pin shapes"
    incr misses
    continue
  }
  set shape [lindex $shapes 0]
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x1 > $notch_left && $y1 > $notch_bottom} {
    set edge notch
  } elseif {$x0 == $left} {
    set edge west
  } elseif {$x1 == $notch_left && $y0 >= $notch_bottom} {
    set edge notch_west
  } elseif {$y1 == $notch_bottom && $x0 >= $notch_left} {
    set edge notch_south
  } elseif {$y0 == $bottom} {
    set edge south
  } elseif {$x1 == $right} {
    set edge east
  } elseif {$y1 == $top} {
    set edge north
  } else {
    set edge inside
  }
  if {$edge in {notch inside}} {
    puts "FAIL $name at ([um $x], [um $y]) um is on no edge of the L ($edge)"
    incr misses
    continue
  }
  set vertical [expr {[lindex $edges [expr {[lsearch -exact $edges $edge] + 2}]] eq "vertical"}]
  set position [expr {$vertical ? $y : $x}]
  if {$vertical} {
    set shape_size "[um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]]"
  } else {
    set shape_size "[um [expr {$y1 - $y0}]] x [um [expr {$x1 - $x0}]]"
  }
  dict incr shape_sizes $shape_size
  set io [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  lappend pins($edge) [list $position $name $io [[$shape getTechLayer] getName]]
}
if {$misses} {
  fail "$misses pins are not placed on the outline"
}

# one row for each run of consecutive bits of one bus along an edge
proc bus_of {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name {}]
}

proc pin_groups {entries} {
  set groups {}
  set key {}
  set members {}
  set step 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry position name io layer
    lassign [bus_of $name] base index
    set joins 0
    if {$index ne "" && [list $base $io $layer] eq $key} {
      set difference [expr {$index - [lindex $members end 1]}]
      if {abs($difference) == 1 && ($step == 0 || $difference == $step)} {
        set joins 1
        set step $difference
      }
    }
    if {$joins} {
      lappend members [list $position $index]
      continue
    }
    if {[llength $members]} {
      lappend groups [list $key $members]
    }
    set key [list $base $io $layer]
    set members [list [list $position $index]]
    set step 0
  }
  if {[llength $members]} {
    lappend groups [list $key $members]
  }
  return $groups
}

set table {}
foreach {edge title direction} $edges {
  foreach group [pin_groups $pins($edge)] {
    lassign $group key members
    lassign $key base io layer
    lassign [lindex $members 0] first_position first_index
    lassign [lindex $members end] last_position last_index
    set count [llength $members]
    if {$count == 1} {
      set label [expr {$first_index eq "" ? $base : "${base}\[$first_index\]"}]
      set span [um $first_position]
      set pitch ""
    } else {
      set label "${base}\[$first_index:$last_index\]"
      set span "[um $first_position] to [um $last_position]"
      set step [expr {($last_position - $first_position) / ($count - 1)}]
      set pitch [um $step]
      foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
        if {[lindex $next 0] - [lindex $previous 0] != $step} {
          set pitch uneven
        }
      }
    }
    set axis [expr {$direction eq "vertical" ? "y" : "x"}]
    lappend table [list $title "``$label``" $io $layer "$axis $span" $pitch]
  }
}

proc rst_table {headers rows} {
  set widths {}
  foreach header $headers {
    lappend widths [string length $header]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $headers] [list {}] $rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# depth into the block by width along the edge
proc pin_sizes {sizes} {
  if {[dict size $sizes] == 1} {
    return "Every pin shape is [lindex [dict keys $sizes] 0] um, depth into the block by width along the edge."
  }
  set parts {}
  dict for {size count} $sizes {
    lappend parts "$count of $size um"
  }
  return "Pin shapes, depth into the block by width along the edge, are [join $parts {, }]."
}

set stream [open $::env(PINS_RST) w]
puts $stream ".. generated by scripts/pin_table.tcl from the routed top's database (make handoff-notes); do not edit"
puts $stream ""
set pin_count [llength [concat {*}[lmap {edge title direction} $edges {set pins($edge)}]]]
puts $stream "The block has $pin_count signal pins. Positions are the centres of the pin shapes, in um from the"
puts $stream "die's lower left corner, from the routed top of run $run. [pin_sizes $shape_sizes] The pins of a bus are"
puts $stream "named in their order along the edge, from the first position to the last. The west edge"
puts $stream "is at x = [um $left], the notch's west edge at x = [um $notch_left], the notch's south edge at"
puts $stream "y = [um $notch_bottom] and the south edge at y = [um $bottom]."
puts $stream ""
puts $stream [rst_table {edge pins dir layer position pitch} $table]
close $stream

# outline table
set lanes {}
set sensors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fbc_lane"} {
    lappend lanes $inst
  } elseif {$master eq "fbc_sensor"} {
    lappend sensors $inst
  }
}
if {[llength $lanes] != 4 || [llength $sensors] != 1} {
  fail "expected four fbc_lane and one fbc_sensor, found [llength $lanes] and [llength $sensors]"
}

proc box_cells {box} {
  return [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

set rows {}
lappend rows [list "die (bounding box)" "" {*}[box_cells $die]]
lappend rows [list "core" "" {*}[box_cells [$block getCoreArea]]]
lappend rows [list "notch" "" [um $notch_left] [um $right] [um $notch_bottom] [um $top]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes] {
  lappend rows [list "``[$inst getName]``" [$inst getOrient] {*}[box_cells [$inst getBBox]]]
}
set sensor [lindex $sensors 0]
set sensor_box [$sensor getBBox]
lappend rows [list "``[$sensor getName]``" [$sensor getOrient] {*}[box_cells $sensor_box]]

# the sensor's keep-out is the placement blockage around it
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < [$sensor_box xMin] && [$box yMin] < [$sensor_box yMin]
      && [$box xMax] > [$sensor_box xMax] && [$box yMax] > [$sensor_box yMax] && [$box xMax] < $right} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fail "no placement blockage surrounds [$sensor getName]"
}
lappend rows [list "sensor keep-out" "" {*}[box_cells $keepout]]

set stream [open $::env(OUTLINE_RST) w]
puts $stream ".. generated by scripts/pin_table.tcl from the routed top's database (make handoff-notes); do not edit"
puts $stream ""
puts $stream "Coordinates are in um from the die's lower left corner, from the routed top of run $run."
puts $stream "The outline of the block is the polygon ([um $left], [um $bottom]), ([um $right], [um $bottom]),"
puts $stream "([um $right], [um $notch_bottom]), ([um $notch_left], [um $notch_bottom]), ([um $notch_left], [um $top]),"
puts $stream "([um $left], [um $top]). The notch is [um [expr {$right - $notch_left}]] x [um [expr {$top - $notch_bottom}]] um."
puts $stream ""
puts $stream [rst_table {item orientation {x from} {x to} {y from} {y to}} $rows]
close $stream

puts "pin_table: [llength $table] rows of pins in $::env(PINS_RST), outline in $::env(OUTLINE_RST)"
