# Prints what the hand-off checks compare their views with, one fact a line
# in microns: the die, the lanes, the sensor, the pins and the M9 straps of
# the supplies.
#
# Usage: HANDOFF_ODB=top.odb openroad -exit -no_splash scripts/handoff_facts.tcl

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

proc um {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}
proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

puts "die [box [$block getDieArea]]"
puts "units [[ord::get_db_tech] getDbUnitsPerMicron]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box [$inst getBBox]]"
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts "pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
  if {![llength [$bterm getBPins]]} {
    puts "pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] none"
  }
}

foreach net {VDD VSS VDD_SENSOR} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        puts "strap $net M9 [box $shape]"
      }
    }
  }
}
puts "end"
