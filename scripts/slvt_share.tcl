# Run from the project root. LANE_ODB and TOP_ODB name other databases.

set lane_file [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "build/lane/results/asap7/fbc_lane/base/3_place.odb"}]
set top_file [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/top/results/asap7/fbc_encoder/base/3_place.odb"}]
set limit_pct 28.0

# Taps, fillers and decaps carry no function, so they are left out of the count.
proc count_cells {file} {
  if {![file exists $file]} {
    puts "FAIL no database at $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]

  set cells 0
  set slvt 0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match BLOCK* $type]} {
      dict incr blocks [$master getName]
      continue
    }
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list [$block getName] $cells $slvt $blocks]
}

proc share {slvt cells} {
  return [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
}

lassign [count_cells $lane_file] lane_name lane_cells lane_slvt
lassign [count_cells $top_file] top_name top_cells top_slvt top_blocks

# Each level is held to the limit as well as the whole, since a top well over
# it hides behind four lanes that are under it.
set failures 0
foreach {level name slvt cells file} [list lane $lane_name $lane_slvt $lane_cells $lane_file top $top_name $top_slvt $top_cells $top_file] {
  set pct [share $slvt $cells]
  set text [format "%-8s %-12s %6d of %6d cells SLVT, %5.2f%% (limit %.0f%%)  %s" $level $name $slvt $cells $pct $limit_pct $file]
  if {$pct > $limit_pct} {
    puts "FAIL $text"
    incr failures
  } else {
    puts "ok   $text"
  }
}

# whole design
set lanes [expr {[dict exists $top_blocks $lane_name] ? [dict get $top_blocks $lane_name] : 0}]
if {$lane_cells == 0 || $top_cells == 0 || $lanes == 0} {
  puts "FAIL the top holds $lanes instances of $lane_name, the lane $lane_cells cells and the top $top_cells"
  exit 1
}
set total_cells [expr {$lanes * $lane_cells + $top_cells}]
set total_slvt [expr {$lanes * $lane_slvt + $top_slvt}]
set total_pct [share $total_slvt $total_cells]
set text [format "%-8s %-12s %6d of %6d cells SLVT, %5.2f%% (limit %.0f%%)" whole "${lanes} lanes+top" $total_slvt $total_cells $total_pct $limit_pct]
if {$total_pct > $limit_pct} {
  puts "FAIL $text"
  incr failures
} else {
  puts "ok   $text"
}
if {$failures} {
  exit 1
}
