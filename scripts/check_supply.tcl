# every supply pin on a supply net of its kind, and every supply net with a pin
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set failures 0
set open_pins {}
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  puts "FAIL [llength $open_pins] of $checked supply pins not on a supply net of their kind: [lrange $open_pins 0 4]"
  incr failures
} else {
  puts "ok   $checked supply pins, each on a supply net of its kind"
}

foreach net [$block getNets] {
  if {![$net isSpecial] || ([$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND")} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    puts "FAIL supply net [$net getName] has no pin"
    incr failures
  } else {
    puts "ok   supply net [$net getName] has [llength [$net getBTerms]] pins"
  }
}

if {$failures} {
  puts "check_supply: fail"
  exit 1
}
puts "check_supply: pass"
