# Run from the project root. LANE_ODB names another database, and LANE_CHAINS
# the number of stitched chains to trace.

set odb_file [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "build/lane/results/asap7/fbc_lane/base/3_place.odb"}]
set config_file flow/lane/config.mk
set chains [expr {[info exists ::env(LANE_CHAINS)] ? $::env(LANE_CHAINS) : 0}]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

proc setting {name} {
  global config_file
  set file [open $config_file]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*=\\s*(.*?)\\s*$" $text -> value]} {
    fail "$config_file sets no $name"
    return ""
  }
  return $value
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

if {![file exists $odb_file]} {
  fail "no database at $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# The outline is sized from synthesis at 54%. Buffering at placement moves the
# figure by about a point, so more than four either way means that the netlist
# has moved away from the outline.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set text [format "utilization %.1f%% (target 54%%, 50%% to 58%% allowed)" $utilization]
if {$utilization < 50.0 || $utilization > 58.0} {
  fail $text
} else {
  pass $text
}

# Two lanes stack with a channel of at most 10 um in 186 um.
set height [um [$die dy]]
if {2 * $height + 10.0 > 186.1} {
  fail [format "lane height %.2f um leaves no room for two lanes in 186 um" $height]
} else {
  pass [format "lane outline %.2f by %.2f um" [um [$die dx]] $height]
}

# routing layers
set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer ne "M6"} {
  fail "MAX_ROUTING_LAYER is '$max_layer', not M6"
} else {
  pass "MAX_ROUTING_LAYER is M6"
}
set top_level [[$tech findLayer M6] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high supply shapes above M6"
} else {
  pass "no supply shape above M6"
}

# Pins: signals on the east edge at M4 to M6, supplies on M6 only.
set die_right [$die xMax]
set off_edge {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set name [[$box getTechLayer] getName]
      if {$supply} {
        if {$name ne "M6"} {
          lappend wrong_layer "[$bterm getName] on $name"
        }
      } else {
        if {[$box xMax] != $die_right} {
          lappend off_edge [$bterm getName]
        }
        if {$level < 4 || $level > $top_level} {
          lappend wrong_layer "[$bterm getName] on $name"
        }
      }
    }
  }
  if {!$supply && ![llength [$bterm getBPins]]} {
    lappend off_edge "[$bterm getName] (unplaced)"
  }
}
if {[llength $off_edge]} {
  fail "pins off the east edge: [lrange [lsort -unique $off_edge] 0 9]"
} else {
  pass "every signal pin on the east edge"
}
if {[llength $wrong_layer]} {
  fail "pins on the wrong layer: [lrange [lsort -unique $wrong_layer] 0 9]"
} else {
  pass "signal pins on M4 to M6, supply pins on M6"
}

# Macros lie inside the core, their origins on the site grid and their pins on
# the M4 tracks. Pins face the middle of the lane across at least 8 um of free
# core.
set site_width [[lindex [$block getRows] 0] getSite]
set site_step [$site_width getWidth]
set track_grid [$block findTrackGrid [$tech findLayer M4]]
set track_origin [lindex [$track_grid getGridY] 0]
set track_step [expr {[lindex [$track_grid getGridY] 1] - $track_origin}]
set min_channel [ord::microns_to_dbu 8.0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 5} {
  fail "[llength $macros] macros, not 5"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {([$box xMin] - [$core xMin]) % $site_step} {
    fail "$name is off the site grid"
  }

  # pin edge from the signal pins' shapes
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($y - $track_origin) % $track_step} {
      fail "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
    if {[$pin xMin] == [$box xMin]} {
      dict incr sides west
    } elseif {[$pin xMax] == [$box xMax]} {
      dict incr sides east
    } else {
      dict incr sides inside
    }
  }
  if {[dict size $sides] != 1 || [dict keys $sides] eq "inside"} {
    fail "$name has pins on more than one edge: $sides"
    continue
  }
  set side [dict keys $sides]

  # free distance in front of the pin edge
  if {$side eq "east"} {
    set channel [expr {[$core xMax] - [$box xMax]}]
  } else {
    set channel [expr {[$box xMin] - [$core xMin]}]
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $inst || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "east" && [$obox xMin] >= [$box xMax]} {
      set channel [expr {min($channel, [$obox xMin] - [$box xMax])}]
    }
    if {$side eq "west" && [$obox xMax] <= [$box xMin]} {
      set channel [expr {min($channel, [$box xMin] - [$obox xMax])}]
    }
  }
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set macro_middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set inward [expr {($side eq "east") == ($macro_middle < $core_middle)}]
  set text [format "%s (%s) pins face %s onto %.1f um" $name [$inst getOrient] $side [um $channel]]
  if {!$inward || $channel < $min_channel} {
    fail $text
  } else {
    pass $text
  }
}

# Keep-outs: no cell within the halo that the taps cut around each macro.
set halo_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo_x && [$box xMin] < [$mbox xMax] + $halo_x &&
        [$box yMax] > [$mbox yMin] - $halo_y && [$box yMin] < [$mbox yMax] + $halo_y} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] cells inside macro halos: [lrange $intruders 0 4]"
} else {
  pass "no cell inside the macro halos ([um $halo_x] um by [um $halo_y] um)"
}

# Macro spacing: no two macros abut, since a pin at a macro's edge then lies
# closer to its neighbour's obstruction than the routing layer's spacing.
set min_gap [ord::microns_to_dbu 1.0]
set close {}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < $min_gap} {
      lappend close "[$first getName] and [$second getName] [um [expr {max($gap_x, $gap_y)}]] um"
    }
  }
}
if {[llength $close]} {
  fail "[llength $close] macro pairs closer than [um $min_gap] um: [lrange $close 0 3]"
} else {
  pass "every macro at least [um $min_gap] um from the next"
}

# Scan: every register is an SDFH unless the flow lists it in SCAN_EXCLUDE.
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {!$excluded} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  fail "[llength $plain] registers without scan: [lrange $plain 0 4]"
} else {
  pass "[llength $scan_flops] registers, every one a scan flop"
}

# Chains, once stitched: scan_in[n] reaches scan_out[n] through SI and QN.
# Repair can put buffers and inverters between stages, and a stage's QN also
# drives functional logic, so each step searches the repeaters behind a net
# for exactly one SI pin or the chain's own scan_out.
proc next_stage {net chain} {
  set stages {}
  set reached 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_out\[$chain\]"] >= 0} {
      set reached 1
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set cell [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI"} {
        lappend stages [$iterm getInst]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $cell]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return [list $stages $reached]
}

if {$chains} {
  set visited 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set reaches 0
    set broken ""
    while {$net ne "NULL"} {
      lassign [next_stage $net $chain] stages reached
      if {[llength $stages] == 1 && !$reached} {
        incr length
        set net [[[lindex $stages 0] findITerm QN] getNet]
        if {$length > [llength $scan_flops]} {
          set broken "loops"
          break
        }
      } elseif {![llength $stages] && $reached} {
        set reaches 1
        break
      } else {
        set broken "forks or ends after $length flops at [$net getName]"
        break
      }
    }
    if {!$reaches || !$length} {
      fail "chain $chain does not reach scan_out\[$chain\] ($length flops, $broken)"
    } else {
      pass "chain $chain holds $length flops"
    }
    incr visited $length
  }
  if {$visited != [llength $scan_flops]} {
    fail "chains hold $visited of [llength $scan_flops] scan flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
