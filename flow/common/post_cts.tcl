# macro clock pins
# Each goes onto the leaf net whose buffer is nearest to it among the nets
# below its own clock that drive registers directly.
set block [ord::get_db_block]
foreach entry [expr {[info exists ::macro_clock_pins] ? $::macro_clock_pins : {}}] {
  lassign $entry pin root_name
  set nets [list [$block findNet $root_name]]
  set leaves {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|CKINV|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          dict set leaves [$net getName] [$driver getInst]
        }
      }
    }
  }
  if {![dict size $leaves]} {
    error "post_cts: no register leaf below $root_name for [[$pin getInst] getName]"
  }
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  dict for {name driver} $leaves {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $pin connect [$block findNet $best]
  puts "post_cts: [[$pin getInst] getName] clocked from $best"
}

# Scan chains follow the leaves now that they exist.
source [file join [file dirname [info script]] scan_reorder.tcl]

# scan_en as a tree of its own, before repair judges it on estimated wires
if {[info exists ::env(SCAN_EN_TREE)] && $::env(SCAN_EN_TREE)} {
  source [file join [file dirname [info script]] scan_en_tree.tcl]
}

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# hardened blocks against the registers on their ports
if {[info exists ::env(CTS_BALANCE_MACROS)]} {
  source [file join [file dirname [info script]] macro_balance.tcl]
}

# The cap on new buffers stays above the default fifth of the instances, which
# hold repair met when the chains still crossed leaves at every step.
repair_timing_helper -max_buffer_percent 40
detailed_placement
