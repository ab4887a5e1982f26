# Scan chains reordered by clock leaf, once the clock tree is built.
#
# The chains were stitched by location after global placement, before any
# leaf existed, so neighbouring stages often sat on different leaves, and the
# skew between leaves made nearly every shift path a hold miss. Here each
# chain keeps its own flops and its ends (scan_in buffer and scan_out), but
# its flops are walked leaf by leaf: the leaves of a chain in a serpentine of
# their centres, bottom to top, and the flops of a leaf nearest first. Only
# the steps from one leaf to the next then see skew.
#
# Sourced from post_cts.tcl before timing repair.

proc scan_reorder_next_si {net} {
  # The SI pin that a QN net reaches, through any buffers that repair added.
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^BUF} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return NULL
}

proc scan_reorder_drop_buffers {net} {
  # Buffers left driving nothing once an SI pin has moved away.
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc scan_reorder_key {x y bottom height stripes} {
  # position along a serpentine that starts at the east edge
  set stripe [expr {min($stripes - 1, int(($y - $bottom) * $stripes / $height))}]
  set along [expr {$stripe % 2 ? $x : -$x}]
  return [list $stripe $along]
}

proc scan_reorder {} {
  set block [ord::get_db_block]
  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
  set leaf_height [ord::microns_to_dbu 10.8]
  set lines {}
  if {[info exists ::env(REPORTS_DIR)] && [file exists $::env(REPORTS_DIR)/scan_chains.rpt]} {
    set previous_report [open $::env(REPORTS_DIR)/scan_chains.rpt]
    gets $previous_report
    while {[gets $previous_report line] >= 0} {
      set kept([lindex $line 0]) $line
    }
    close $previous_report
  }
  set total_links 0
  set total_crossings 0

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    # the chain as stitched
    # Chains that run through a macro have no head net at this level.
    set head_net [$block findNet "scan_in_buffered_$chain"]
    if {$head_net eq "NULL"} {
      continue
    }
    set flops {}
    set net $head_net
    while {1} {
      set si [scan_reorder_next_si $net]
      if {$si eq "NULL"} {
        break
      }
      set inst [$si getInst]
      if {[lsearch -exact $flops $inst] >= 0} {
        error "scan_reorder: chain $chain loops at [$inst getName]"
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {![llength $flops]} {
      error "scan_reorder: chain $chain has no flops"
    }
    set old_last [lindex $flops end]

    # the pin that takes the chain to scan_out: the port itself, or a buffer's input
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [$out_port getNet]
    set tail $out_port
    set tail_is_port 1
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "scan_reorder: scan_out\[$chain\] has no driver"
      }
      set inst [$driver getInst]
      if {$inst eq $old_last} {
        break
      }
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        error "scan_reorder: scan_out\[$chain\] is not reached from [$old_last getName]"
      }
      set tail [$inst findITerm A]
      set tail_is_port 0
      set net [$tail getNet]
    }

    # leaves
    set leaves {}
    foreach inst $flops {
      set clock_net [[$inst findITerm CLK] getNet]
      dict lappend leaves [$clock_net getName] $inst
    }
    set ys {}
    foreach inst $flops {
      lappend ys [lindex [$inst getLocation] 1]
    }
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
    set stripes [expr {max(2, 2 * round($height / (2.0 * $leaf_height)))}]
    set groups {}
    dict for {name members} $leaves {
      set sx 0
      set sy 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $members]
      lappend groups [list {*}[scan_reorder_key [expr {$sx / $n}] [expr {$sy / $n}] $bottom $height $stripes] $members]
    }
    set groups [lsort -real -index 1 $groups]
    set groups [lsort -integer -index 0 $groups]

    # flops of a leaf, nearest first from the stage before
    set order {}
    set px [expr {[lindex [[$block findInst scan_in_buffer_$chain] getLocation] 0]}]
    set py [expr {[lindex [[$block findInst scan_in_buffer_$chain] getLocation] 1]}]
    set crossings 0
    foreach group $groups {
      set members [lindex $group 2]
      if {[llength $order]} {
        incr crossings
      }
      while {[llength $members]} {
        set best -1
        set best_distance 0
        set index 0
        foreach inst $members {
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - $px) + abs($y - $py)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set inst [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $inst
        lassign [$inst getLocation] px py
      }
    }

    # No chain ends on a synchronizer's first stage, whose output would then
    # leave the block.
    set no_end [expr {[info exists ::env(SCAN_NO_END)] ? $::env(SCAN_NO_END) : {}}]
    set last_index [expr {[llength $order] - 1}]
    while {$last_index >= 0} {
      set name [[lindex $order $last_index] getName]
      set matched 0
      foreach pattern $no_end {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        break
      }
      incr last_index -1
    }
    if {$last_index < 0} {
      error "scan_reorder: chain $chain has only synchronizer first stages"
    }
    set order [list {*}[lreplace $order $last_index $last_index] [lindex $order $last_index]]

    # stitch again
    set previous $head_net
    foreach inst $order {
      set si [$inst findITerm SI]
      set old_net [$si getNet]
      $si disconnect
      # The head net stays even when its first flop keeps its place and the
      # net is briefly left with no load, since the chain is tied to it next.
      if {$old_net ne "NULL" && [$old_net getName] ne [$head_net getName]} {
        scan_reorder_drop_buffers $old_net
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set old_net [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {!$tail_is_port} {
      scan_reorder_drop_buffers $old_net
    }

    set length [llength $order]
    lappend lines "$chain $length [[lindex $order 0] getName] [[lindex $order end] getName] [expr {$length % 2}] [dict size $leaves] $crossings"
    puts "scan_reorder: chain $chain holds $length flops on [dict size $leaves] leaves, $crossings steps between leaves"
    incr total_links $length
    incr total_crossings $crossings
  }

  file mkdir $::env(REPORTS_DIR)
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $report "chain flops first_flop last_flop scan_out_inverted leaves leaf_steps"
  foreach line $lines {
    puts $report $line
    unset -nocomplain kept([lindex $line 0])
  }
  # chains that were not reordered here keep their line
  foreach chain [lsort -integer [array names kept]] {
    puts $report "$kept($chain) - -"
  }
  close $report
}

scan_reorder
