# Writes the L-shaped LEF abstract of the routed top.
#
# Usage: HANDOFF_ODB=top.odb HANDOFF_DIR=build/handoff [HANDOFF_BUMPS=signoff/fbc_encoder.bumps.toml]
#        openroad -exit -no_splash scripts/handoff_abstract.tcl

set odb_file $::env(HANDOFF_ODB)
set bumps_file [expr {[info exists ::env(HANDOFF_BUMPS)] ? $::env(HANDOFF_BUMPS) : "signoff/fbc_encoder.bumps.toml"}]
set out_dir $::env(HANDOFF_DIR)
foreach input [list $odb_file $bumps_file] {
  if {![file exists $input]} {
    error "handoff_abstract: no file $input"
  }
}

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set die [$block getDieArea]
set units [$tech getDbUnitsPerMicron]

proc um {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

# outline
# Coordinates count from the die's lower-left corner, which is the macro's
# origin.
set origin_x [$die xMin]
set origin_y [$die yMin]
set width [$die dx]
set height [$die dy]
set notch_left [expr {$width - $width / 3}]
set notch_bottom [expr {$height - $height / 3}]
set outline [list 0 0 $width 0 $width $notch_bottom $notch_left $notch_bottom $notch_left $height 0 $height]
foreach row [lrange [$block getRows] 0 0] {
  set site [$row getSite]
  set grid [expr {$width % [$site getWidth] || $height % [$site getHeight] ? "off" : "on"}]
  puts "handoff_abstract: the outline is $grid the grid of [$site getName] ([um [$site getWidth]] x [um [$site getHeight]] um)"
}

proc local {rect} {
  global origin_x origin_y
  return [list [expr {[$rect xMin] - $origin_x}] [expr {[$rect yMin] - $origin_y}] \
    [expr {[$rect xMax] - $origin_x}] [expr {[$rect yMax] - $origin_y}]]
}
proc rect_text {box} {
  return "RECT [join [lmap value $box {um $value}]] ;"
}

# a box stands on the L's boundary when one of its sides lies on an edge of
# the L and the box is inside the L
proc on_boundary {box} {
  global width height notch_left notch_bottom
  lassign $box left bottom right top
  if {$left < 0 || $bottom < 0 || $right > $width || $top > $height
      || ($right > $notch_left && $top > $notch_bottom)} {
    return 0
  }
  return [expr {$left == 0 || $bottom == 0 || ($right == $width && $top <= $notch_bottom)
                || ($top == $height && $right <= $notch_left)
                || ($right == $notch_left && $bottom >= $notch_bottom)
                || ($top == $notch_bottom && $left >= $notch_left)}]
}

# signal pins as placed
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [local $box]
      if {![on_boundary $shape]} {
        error "handoff_abstract: pin [$bterm getName] at ([join [lmap value $shape {um $value}]]) is off the L's boundary"
      }
      lappend shapes [list [[$box getTechLayer] getName] $shape]
    }
  }
  if {![llength $shapes]} {
    error "handoff_abstract: pin [$bterm getName] is not placed"
  }
  set use [expr {[$bterm getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  lappend signal_pins [list [$bterm getName] [$bterm getIoType] $use $shapes]
}

# supply pins where the bumps land
# Each bump's source points run along the M9 straps of its net under the pad,
# two microns apart. One port is written for each bump, with a rectangle on
# every strap that it covers, from its first point to its last.
set file [open $bumps_file]
set bumps_text [read $file]
close $file
set supply_pins {}
foreach net {VDD VSS VDD_SENSOR} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || [$block findBTerm $net] eq "NULL"} {
    error "handoff_abstract: no supply $net in the database"
  }
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\\s*$" $bumps_text -> list]} {
    error "handoff_abstract: $bumps_file gives no sources for $net"
  }
  set straps {}
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [local $box]
      }
    }
  }
  set runs {}
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list] {
    set x [expr {round($x * $units) - $origin_x}]
    set y [expr {round($y * $units) - $origin_y}]
    set found -1
    foreach strap $straps {
      lassign $strap left bottom right top
      if {$layer eq "M9" && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set found [lsearch -exact $straps $strap]
        break
      }
    }
    if {$found < 0} {
      error "handoff_abstract: $net source point ([um $x], [um $y]) on $layer lies on no M9 strap of $net"
    }
    dict lappend runs $found $y
  }
  set pads {}
  dict for {index ys} $runs {
    lassign [lindex $straps $index] left - right -
    set ys [lsort -integer $ys]
    set first [lindex $ys 0]
    set last $first
    foreach y [lrange $ys 1 end] {
      if {$y - $last > 3 * $units} {
        lappend pads [list $left $first $right $last]
        set first $y
      }
      set last $y
    }
    lappend pads [list $left $first $right $last]
  }

  # pads of one bump lie side by side at the same height, within 20 um, which
  # is wider than a pad (16 um) and narrower than the bump pitch (43.2 um)
  set ports {}
  set port {}
  foreach pad [lsort -integer -index 1 [lsort -integer -index 0 $pads]] {
    if {[llength $port] && ([lindex $pad 1] != [lindex $port 0 1]
                            || [lindex $pad 0] - [lindex $port 0 0] > 20 * $units)} {
      lappend ports $port
      set port {}
    }
    lappend port $pad
  }
  lappend ports $port
  lappend supply_pins [list $net [$supply getSigType] $ports]
}

# obstructed layers
# Every routing layer that holds a wire, a strap or a placed master's shape
# is blocked over the whole L.
set occupied {}
set decoder [odb::dbWireDecoder]
set layer_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    for {set code [$decoder next]} {$code != $odb::dbWireDecoder_END_DECODE} {set code [$decoder next]} {
      if {$code in $layer_codes} {
        dict set occupied [[$decoder getLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set occupied [[$box getTechLayer] getName] 1
      }
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    dict set occupied [[$box getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set occupied [[$box getTechLayer] getName] 1
      }
    }
  }
}
set obstructed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [dict exists $occupied [$layer getName]]} {
    lappend obstructed [$layer getName]
  }
}

# abstract
file mkdir $out_dir
set lef_file [file join $out_dir $design.lef]
set polygon "POLYGON [join [lmap value $outline {um $value}]] ;"
set out [open $lef_file w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $out "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $out "MACRO $design"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN $design 0 0 ;"
puts $out "  SIZE [um $width] BY [um $height] ;"
foreach pin $signal_pins {
  lassign $pin name direction use shapes
  puts $out "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
  foreach shape $shapes {
    lassign $shape layer box
    puts $out "      LAYER $layer ;\n        [rect_text $box]"
  }
  puts $out "    END\n  END $name"
}
foreach pin $supply_pins {
  lassign $pin name use ports
  puts $out "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;"
  foreach port $ports {
    puts $out "    PORT\n      LAYER M9 ;"
    foreach box $port {
      puts $out "        [rect_text $box]"
    }
    puts $out "    END"
  }
  puts $out "  END $name"
}

# The kit's technology LEF leaves the OVERLAP layer out, and a reader that
# meets an unknown layer in OBS drops the rest of the section (OpenROAD,
# ODB-0176). The outline therefore comes after the metal layers.
puts $out "  OBS"
foreach layer $obstructed {
  puts $out "    LAYER $layer ;\n      $polygon"
}
puts $out "    LAYER OVERLAP ;\n      $polygon"
puts $out "  END"
puts $out "END $design\n\nEND LIBRARY"
close $out

set ports 0
foreach pin $supply_pins {
  incr ports [llength [lindex $pin 2]]
}
puts "handoff_abstract: [llength $signal_pins] signal pins and [llength $supply_pins] supplies ($ports bump ports)"
puts "handoff_abstract: obstructions on $obstructed, outline [um $width] x [um $height] um, notch from ([um $notch_left], [um $notch_bottom])"
puts "handoff_abstract: wrote $lef_file"
