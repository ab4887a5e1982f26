# Each scan_in[n] starts a chain that ends at scan_out[n]. In a lane the flops
# are split into one band a chain, bottom to top. At the top, SCAN_CHAIN_CLOCKS
# pairs a chain with the clock port whose flops it takes, since a chain that
# stays in one domain needs no lockup latch. Each band is walked in an even
# number of stripes that alternate in direction, so every chain starts and
# ends on the side of its first flop, near the pins.
set block [ord::get_db_block]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set no_end [expr {[info exists ::env(SCAN_NO_END)] ? $::env(SCAN_NO_END) : {}}]
set stripe_height [ord::microns_to_dbu 2.7]

proc scan_stitch_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_stitch_clock_port {inst} {
  # the clock port behind a flop, through clock gates and buffers
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by height
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![scan_stitch_matches [$inst getName] $exclude]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]

# chains and their flops
set bands {}
if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
  foreach {chain clock} $::env(SCAN_CHAIN_CLOCKS) {
    dict set bands $chain {}
    dict set chain_of_clock $clock $chain
  }
  foreach flop $flops {
    set clock [scan_stitch_clock_port [lindex $flop 0]]
    if {![dict exists $chain_of_clock $clock]} {
      error "scan_stitch: [[lindex $flop 0] getName] is clocked from '$clock', which no chain takes"
    }
    dict lappend bands [dict get $chain_of_clock $clock] $flop
  }
} else {
  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
  if {!$chain_count} {
    error "scan_stitch: the design has no scan_in port"
  }
  if {$flop_count < $chain_count} {
    error "scan_stitch: $flop_count scan flops for $chain_count chains"
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    dict set bands $chain [lrange $flops $first $last]
  }
}

file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain flops first_flop last_flop scan_out_inverted"

dict for {chain band} $bands {
  if {![llength $band]} {
    error "scan_stitch: chain $chain has no flops"
  }

  # stripes in alternate directions
  set bottom [lindex $band 0 2]
  set height [expr {[lindex $band end 2] - $bottom + 1}]
  set stripes [expr {max(2, 2 * round($height / (2.0 * $stripe_height)))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members {}
    foreach flop $band {
      if {min($stripes - 1, ([lindex $flop 2] - $bottom) * $stripes / $height) == $stripe} {
        lappend members $flop
      }
    }
    if {$stripe % 2} {
      lappend order {*}[lsort -integer -increasing -index 1 $members]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $members]
    }
  }

  # No chain ends on a synchronizer's first stage, whose output would then
  # leave the block.
  set last_index [expr {[llength $order] - 1}]
  while {$last_index >= 0 && [scan_stitch_matches [[lindex $order $last_index 0] getName] $no_end]} {
    incr last_index -1
  }
  if {$last_index < 0} {
    error "scan_stitch: chain $chain has only synchronizer first stages"
  }
  set order [list {*}[lreplace $order $last_index $last_index] [lindex $order $last_index]]

  # The port buffers were placed before the chains existed, so scan_in gets
  # its own at the pin, which hold repair can then work behind.
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $previous
  set pin_box [$in_port getBBox]
  $in_buffer setLocation [expr {[$pin_box xMin] - [[$in_buffer getMaster] getWidth] - 2000}] [$pin_box yMin]
  $in_buffer setPlacementStatus PLACED

  # SI from the port buffer or the previous flop's QN
  foreach flop $order {
    set scan_input [[lindex $flop 0] findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[[lindex $flop 0] findITerm QN] getNet]
  }

  # The RTL ties scan_out low. A port buffer, if placement kept one, is
  # driven by the last flop instead, and the tie cell goes.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  } else {
    # A port must not meet a flop's output directly, so the chain ends on a
    # buffer at the pin.
    set tie_net $out_net
    $out_port disconnect
    set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $buffered
    $out_port connect $buffered
    set pin_box [$out_port getBBox]
    $out_buffer setLocation [expr {[$pin_box xMin] - [[$out_buffer getMaster] getWidth] - 2000}] [$pin_box yMin]
    $out_buffer setPlacementStatus PLACED
  }
  # a tie that other scan_out ports still share stays
  if {![llength [$tie_net getBTerms]]} {
    foreach iterm [$tie_net getITerms] {
      if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]]} {
      error "scan_stitch: scan_out\[$chain\] was driven by more than a tie cell"
    }
    odb::dbNet_destroy $tie_net
  }

  # Every SDFH stage hands on its bit inverted, so an odd chain inverts the
  # pattern at scan_out.
  set length [llength $order]
  set inverted [expr {$length % 2}]
  puts $report "$chain $length [[lindex $order 0 0] getName] [[lindex $order end 0] getName] $inverted"
  puts "scan_stitch: chain $chain holds $length flops in $stripes stripes, scan_out inverted $inverted"
}
close $report
