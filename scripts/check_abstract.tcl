# Reads the top's LEF abstract back into a fresh database and holds it to the
# routed top.
#
# Usage: ABSTRACT_LEF=build/handoff/fbc_encoder.lef HANDOFF_ODB=top.odb
#        openroad -exit -no_splash scripts/check_abstract.tcl

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef"}]
set design fbc_encoder
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok   $message"
  } else {
    fail $message
  }
}
proc finish {} {
  global failures
  if {$failures} {
    puts "check_abstract: $failures failures"
    exit 1
  }
  puts "check_abstract: pass"
  exit 0
}

foreach name {ABSTRACT_LEF HANDOFF_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name names no file"
  }
}
if {![file exists $tech_lef]} {
  fail "no technology LEF at $tech_lef"
}
if {$failures} {
  finish
}
set lef_file $::env(ABSTRACT_LEF)

# routed top
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(HANDOFF_ODB)
set block [[$routed getChip] getBlock]
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set width [$die dx]
set height [$die dy]
set notch_left [expr {$width - $width / 3}]
set notch_bottom [expr {$height - $height / 3}]
set l_area [expr {$width * $height - ($width - $notch_left) * ($height - $notch_bottom)}]
set bterms {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] \
        [expr {[$box yMin] - $origin_y}] [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
    }
  }
  dict set bterms [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] $shapes]
}
set straps {}
foreach net {VDD VSS VDD_SENSOR} {
  dict set straps $net {}
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
          [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
      }
    }
  }
}
set signals [llength [lsearch -all -not -regexp [lmap value [dict values $bterms] {lindex $value 0}] {^(POWER|GROUND)$}]]
set units [[$routed getTech] getDbUnitsPerMicron]
puts "routed top: [dict size $bterms] pins ($signals signals), die [expr {double($width) / $units}] x [expr {double($height) / $units}] um"

proc in_notch {left bottom right top} {
  global notch_left notch_bottom width height
  return [expr {$right > $notch_left && $top > $notch_bottom && $left < $width && $bottom < $height}]
}
proc in_l {left bottom right top} {
  global width height
  return [expr {$left >= 0 && $bottom >= 0 && $right <= $width && $top <= $height
                && ![in_notch $left $bottom $right $top]}]
}
proc on_boundary {left bottom right top} {
  global width height notch_left notch_bottom
  if {![in_l $left $bottom $right $top]} {
    return 0
  }
  return [expr {$left == 0 || $bottom == 0 || ($right == $width && $top <= $notch_bottom)
                || ($top == $height && $right <= $notch_left)
                || ($right == $notch_left && $bottom >= $notch_bottom)
                || ($top == $notch_bottom && $left >= $notch_left)}]
}
proc within {box boxes} {
  lassign $box left bottom right top
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {$left >= $x0 && $bottom >= $y0 && $right <= $x1 && $top <= $y1} {
      return 1
    }
  }
  return 0
}

# abstract with the kit's technology
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$lef_file holds no macro $design"
  finish
}
check {[$master getType] eq "BLOCK"} "class [$master getType]"
check {[$master getWidth] == $width && [$master getHeight] == $height} \
  "size [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]] um is the die's bounding box"

# pins
set names [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
check {$names eq [lsort [dict keys $bterms]]} \
  "[llength $names] pins for the routed top's [dict size $bterms] ($signals signals and the supplies VDD, VSS, VDD_SENSOR)"
set astray {}
set off_edge {}
set bad_supply {}
set notch_shapes {}
set supply_ports {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $bterms $name]} {
    continue
  }
  lassign [dict get $bterms $name] use direction shapes
  set supply [expr {$use in {POWER GROUND}}]
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend found $shape
      if {[in_notch {*}[lrange $shape 1 end]]} {
        lappend notch_shapes "$name [lindex $shape 0]"
      }
      if {$supply && ([lindex $shape 0] ne "M9" || ![in_l {*}[lrange $shape 1 end]]
                      || ![within [lrange $shape 1 end] [dict get $straps $name]])} {
        lappend bad_supply $name
      }
      if {!$supply && ![on_boundary {*}[lrange $shape 1 end]]} {
        lappend off_edge $name
      }
    }
  }
  if {$supply} {
    dict set supply_ports $name [llength [$mterm getMPins]]
    if {[$mterm getSigType] ne $use || ![llength $found]} {
      lappend bad_supply $name
    }
  } elseif {[lsort $found] ne [lsort $shapes] || [$mterm getIoType] ne $direction} {
    lappend astray $name
  }
}
check {![llength $astray]} "[llength $astray] signal pins differ from the routed top's in layer, place or direction [lrange $astray 0 4]"
check {![llength $off_edge]} "[llength $off_edge] signal pins off the L's boundary [lrange $off_edge 0 4]"
check {![llength $bad_supply] && [dict size $supply_ports] == 3} \
  "supplies on M9 straps of their own nets inside the L, bump ports [expr {[dict size $supply_ports] ? $supply_ports : {none}}] [lsort -unique $bad_supply]"

# obstructions
set areas {}
set notch_obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr areas $layer [expr {[$box getDX] * [$box getDY]}]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]] || ![in_l [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend notch_obstructions $layer
  }
}
set partial {}
foreach layer $blocked_layers {
  if {![dict exists $areas $layer] || [dict get $areas $layer] != $l_area} {
    lappend partial $layer
  }
}
check {[lsort [dict keys $areas]] eq [lsort $blocked_layers] && ![llength $partial]} \
  "obstructions on [lsort [dict keys $areas]] (differing from the L: [expr {[llength $partial] ? $partial : {none}}])"
check {![llength $notch_shapes] && ![llength $notch_obstructions]} \
  "[llength $notch_shapes] pin shapes and [llength $notch_obstructions] obstructions in or beyond the notch [lrange [concat $notch_shapes $notch_obstructions] 0 4]"

# outline
# The kit's technology LEF has its OVERLAP layer commented out, so the outline
# is read once more with a copy that defines it.
set source [open $tech_lef]
set text [read $source]
close $source
set text [regsub {#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP} $text "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP"]
set copy [file tempfile overlap_tech .lef]
puts $copy $text
close $copy
set outline_db [odb::dbDatabase_create]
odb::read_lef $outline_db $overlap_tech
set outline_lib [odb::read_lef $outline_db $lef_file]
file delete $overlap_tech
set overlap_area 0
set overlap_astray 0
if {[[$outline_db getTech] findLayer OVERLAP] eq "NULL"} {
  fail "no OVERLAP layer could be defined from $tech_lef"
} elseif {$outline_lib eq "NULL" || [$outline_lib findMaster $design] eq "NULL"} {
  fail "$lef_file not read with the OVERLAP layer"
} else {
  foreach box [[$outline_lib findMaster $design] getObstructions] {
    if {[[$box getTechLayer] getName] eq "OVERLAP"} {
      incr overlap_area [expr {[$box getDX] * [$box getDY]}]
      if {![in_l [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr overlap_astray
      }
    }
  }
  check {$overlap_area == $l_area && $overlap_astray == 0} \
    "OVERLAP covers the L, [format %.1f [expr {$overlap_area / 1e6}]] of [format %.1f [expr {$l_area / 1e6}]] um2, $overlap_astray parts outside it"
}

# placed in a small design
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set test_block [odb::dbBlock_create $chip abstract_test]
set margin [ord::microns_to_dbu 20.0]
$test_block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [odb::dbInst_create $test_block $master u_encoder]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
set box [$inst getBBox]
set moved 0
foreach iterm [$inst getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[lindex [dict get $bterms $name] 0] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [dict get $bterms $name] 2 0]
  set placed [$iterm getBBox]
  if {[$placed xMin] != [lindex $pin 1] + $margin || [$placed yMin] != [lindex $pin 2] + $margin} {
    incr moved
  }
}
check {[$box xMin] == $margin && [$box getDX] == $width && [$box getDY] == $height
       && [llength [$inst getITerms]] == [dict size $bterms] && $moved == 0} \
  "u_encoder placed in abstract_test with [llength [$inst getITerms]] terminals, $moved signal pins off their place"

finish
