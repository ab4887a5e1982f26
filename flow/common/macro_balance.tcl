# Hardened blocks clocked late enough for the registers that talk to them.
#
# The tree builder balances a block by its Liberty insertion delay, but it
# estimates the block's pin with its own wire model, and at the top it left
# the spine's registers well after the lanes' own. Here each block's clock pin
# gets clock buffers in front of it until the pin's arrival plus the mean of
# the block's min and max clock tree path, which is where its registers sit,
# reaches the mean arrival of the spine registers on its ports. Slow corner,
# rising edge.
#
# CTS_BALANCE_MACROS names the blocks' masters and CTS_BALANCE_LIBS their
# slow Liberty files. Sourced from post_cts.tcl after the constraints are
# read again.
#
# The arrivals here come from wires estimated after placement, and the
# block's tree path from its routed views. On the routed top of run 012 the
# spine's registers on the lanes' ports arrived at 0.85 to 0.87 of their
# estimated times at the slow corner (600 ps estimated, 510 ps routed, at
# u_lane_0), and the lanes' clock pins as well, while the lanes' own trees
# stay as their views give them. Balanced on the estimate, the lanes were
# then clocked 36 to 59 ps after those registers, and flat timing missed
# hold at the lanes' inputs. CTS_BALANCE_ROUTED_RATIO is that ratio of
# routed to estimated arrival: the pin is balanced so that the routed pin
# plus the tree meets the routed registers, that is, the estimated pin plus
# the tree divided by the ratio meets the estimated registers.

proc macro_balance_tree_path {lib_files master} {
  # mean of min_clock_tree_path and max_clock_tree_path, rising, in ns
  foreach file $lib_files {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} {
      continue
    }
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type\\s*:\\s*$kind\\s*;\\s*cell_rise\\s*\\(\\s*scalar\\s*\\)\\s*.\\s*values\\s*\\(\\s*\"(\[-0-9.eE\]+)\"" $text -> value]} {
        error "macro_balance: no $kind for $master in $file"
      }
      lappend values $value
    }
    # the views are written in ps
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 / 1000.0}]
  }
  error "macro_balance: no view of $master in $lib_files"
}

proc macro_balance_rise_arrival {pin} {
  # arrivals are found only by a timing update
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "macro_balance: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc macro_balance_registers {iterms forward} {
  # registers within a few gates of these pins, through combinational cells
  set registers {}
  set nets {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [list [$iterm getNet] 0]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getName]] || $depth > 8 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen [$net getName] 1
    set next {}
    if {$forward} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend next [$iterm getInst]
        }
      }
    } elseif {[$net getFirstOutput] ne "NULL"} {
      lappend next [[$net getFirstOutput] getInst]
    }
    foreach inst $next {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach iterm [$inst getITerms] {
        set type [$iterm getIoType]
        if {[$iterm getNet] ne "NULL" && (($forward && $type eq "OUTPUT") || (!$forward && $type eq "INPUT"))} {
          lappend nets [list [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set clocks {}
  foreach name [dict keys $registers] {
    lappend clocks [get_pins $name/CLK]
  }
  return $clocks
}

set balance_masters $::env(CTS_BALANCE_MACROS)
set balance_libs $::env(CTS_BALANCE_LIBS)
set balance_buffer BUFx4_ASAP7_75t_L
set balance_ratio [expr {[info exists ::env(CTS_BALANCE_ROUTED_RATIO)] ? $::env(CTS_BALANCE_ROUTED_RATIO) : 1.0}]
if {$balance_ratio <= 0.5 || $balance_ratio > 1.0} {
  error "macro_balance: CTS_BALANCE_ROUTED_RATIO $balance_ratio lies outside 0.5 to 1"
}
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/macro_balance.rpt w]
puts $report "instance pin_ns tree_ns registers register_mean_ns buffers final_ns (tree_ns is the view's tree divided by the routed ratio $balance_ratio)"

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $balance_masters $master] < 0} {
    continue
  }
  set name [$inst getName]
  set view_tree [macro_balance_tree_path $balance_libs $master]
  set tree [expr {$view_tree / $balance_ratio}]
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      set clock_iterm $iterm
    }
  }
  if {$clock_iterm eq ""} {
    error "macro_balance: $name has no connected clock pin"
  }
  set clock_pin [get_pins $name/[[$clock_iterm getMTerm] getName]]

  # spine registers on the block's ports
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || $iterm eq $clock_iterm} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  set registers [concat [macro_balance_registers $outputs 1] [macro_balance_registers $inputs 0]]
  if {![llength $registers]} {
    error "macro_balance: no register on the ports of $name"
  }
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [macro_balance_rise_arrival $pin]}]
  }
  set target [expr {$sum / [llength $registers]}]

  # buffers in front of the clock pin, one at a time, beside the net's driver
  set start [macro_balance_rise_arrival $clock_pin]
  set added 0
  while {[macro_balance_rise_arrival $clock_pin] + $tree < $target - 0.005 && $added < 24} {
    set net [$clock_iterm getNet]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $balance_buffer -net [get_nets [$net getName]] -load_pins $clock_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_delay_net_$added
    incr added
    estimate_parasitics -placement
  }
  set final [macro_balance_rise_arrival $clock_pin]
  puts $report [format "%s %.3f %.3f %d %.3f %d %.3f" $name $start $tree [llength $registers] $target $added $final]
  puts [format "macro_balance: %s pin %.0f ps + tree %.0f ps (view %.0f ps, ratio %.2f) against %d registers at %.0f ps, %d buffers, pin now %.0f ps" \
    $name [expr {$start * 1000}] [expr {$tree * 1000}] [expr {$view_tree * 1000}] $balance_ratio [llength $registers] [expr {$target * 1000}] $added [expr {$final * 1000}]]
}
close $report
