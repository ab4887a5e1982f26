# scan_en buffer tree
# Repair buffers the scan_en net on estimated wires, and routed, its SE pins
# came out up to 18% over the slew limit at the slow corner (run 005). So the
# tree is built here as a tree of its own, after the clock tree and before
# global routing: the repair buffers below the port's input buffer go, the
# sinks are split by recursive bisection into groups of at most
# SCAN_EN_LEAF_FANOUT (16), each driven by a buffer at its centroid, and the
# buffers are grouped again at most SCAN_EN_NODE_FANOUT (8) a driver until
# the port's input buffer drives no more than that. Each driver is sized for
# its routed load: pins plus a wire of 0.25 fF/um over the group's half
# perimeter times 1.5, against loads well below each size's limit.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_fanout [expr {[info exists ::env(SCAN_EN_LEAF_FANOUT)] ? $::env(SCAN_EN_LEAF_FANOUT) : 16}]
set node_fanout [expr {[info exists ::env(SCAN_EN_NODE_FANOUT)] ? $::env(SCAN_EN_NODE_FANOUT) : 8}]

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_en_tree: no scan_en port"
}

# the root net: behind the port's input buffer, if placement made one
set root [$port getNet]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[$inst getMaster] getName]]} {
    set root [[$inst findITerm Y] getNet]
    set root_buffer $inst

  }
}

# sinks and the repair buffers between them and the root
set sinks {}
set old_buffers {}
set nets [list $root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      error "scan_en_tree: [$inst getName] inverts scan_en, which this script does not rebuild"
    }
    if {[regexp {^BUF} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
if {[llength $sinks] < 2} {
  error "scan_en_tree: scan_en reaches [llength $sinks] sinks"
}

proc scan_en_tree_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# recursive bisection along the longer side, at the median
proc scan_en_tree_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  # halves that split into full groups where they can
  set groups [expr {int(ceil([llength $items] / double($limit)))}]
  set half [expr {int(ceil($groups / 2.0)) * [llength $items] / $groups}]
  return [concat [scan_en_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_en_tree_split [lrange $sorted $half end] $limit]]
}

# the smallest buffer whose load stays under its allowance (fF)
set sizes {{BUFx4_ASAP7_75t_R 24} {BUFx6f_ASAP7_75t_R 36} {BUFx8_ASAP7_75t_R 48} {BUFx12f_ASAP7_75t_R 72}}
proc scan_en_tree_master {sizes pin_count width height} {
  set load [expr {$pin_count * 0.7 + 0.25 * 1.5 * ($width + $height)}]
  foreach size $sizes {
    lassign $size master limit
    if {$load <= $limit} {
      return [list $master $load]
    }
  }
  return [list [lindex $sizes end 0] $load]
}

set items [lmap iterm $sinks {concat [list $iterm] [scan_en_tree_location $iterm]}]
set level 0
set created 0
set fanout $leaf_fanout
set worst_load 0
while {[llength $items] > $node_fanout || $level == 0} {
  set next {}
  set index 0
  foreach group [scan_en_tree_split $items $fanout] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    lassign [scan_en_tree_master $sizes [llength $group] $width $height] master load
    set worst_load [expr {max($worst_load, $load)}]
    set name "scan_en_tree_${level}_${index}"
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    lappend next [list $input $x $y]
    incr index
    incr created
  }
  puts "scan_en_tree: level $level, $index drivers"
  set items $next
  set fanout $node_fanout
  incr level
}
foreach item $items {
  [lindex $item 0] connect $root
}
# and the port's input buffer by the same rule
if {[info exists root_buffer]} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  lassign [scan_en_tree_location [$root_buffer findITerm A]] x y
  lappend xs $x
  lappend ys $y
  set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  lassign [scan_en_tree_master $sizes [llength $items] $width $height] master load
  $root_buffer swapMaster [$db findMaster $master]
  puts "scan_en_tree: [$root_buffer getName] is now $master for [format %.1f $load] fF"
}

# the repair buffers are now without loads
foreach inst $old_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $root && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
    odb::dbNet_destroy $output
  }
}
puts "scan_en_tree: [llength $sinks] sinks, $level levels, $created buffers in place of [llength $old_buffers], worst estimated load [format %.1f $worst_load] fF"
detailed_placement
