# port timing at one corner, of the routed block in openroad or of its
# model in a one-instance wrapper in sta

suppress_msg 1010
set side $::env(COMPARE_SIDE)
set corner $::env(HANDOFF_CORNER)
set compare_dir $::env(COMPARE_DIR)
file mkdir $compare_dir

proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return -
  }
  format %.2f $value
}

proc path_arrival {port side} {
  set ends [find_timing_paths -to $port -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [[lindex $ends 0] path] arrival]
}

proc path_slack {port side} {
  set ends [find_timing_paths -from $port -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc port_bits {} {
  set found {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output}} {
      lappend found [get_full_name $port] $direction
    }
  }
  return $found
}

if {$side eq "block"} {
  source [file dirname [info script]]/corner_libraries.tcl
  source [file dirname [info script]]/parasitics.tcl
  read_db $::env(TOP_ODB)
  read_checked_spef $::env(TOP_SPEF)

  # the model's own conditions: no port drivers, clocks propagated
  set ::env(SIGNOFF_MODE) func
  set ::env(TOP_VIEWS) 1
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # wrapper around the model
  set buses {}
  foreach {name direction} [port_bits] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      if {[dict exists $buses $bus]} {
        lassign [dict get $buses $bus] direction high low
        dict set buses $bus [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
      } else {
        dict set buses $bus [list $direction $bit $bit]
      }
    } else {
      dict set buses $name [list $direction "" ""]
    }
  }
  set channel [open $compare_dir/fbc_encoder_wrapper.v w]
  puts $channel "module fbc_encoder_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name range} $buses {
    lassign $range direction high low
    puts $channel [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
  }
  puts $channel "  fbc_encoder u_encoder ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel

  # The port constraints move to the wrapper's ports. A reference pin lies
  # inside the model, so its delay becomes a number: the pin's latest clock
  # arrival for a -max delay and its earliest for a -min delay, as the block
  # counts them. Constraints on the block's own cells and pins stay inside.
  write_sdc -no_timestamp -digits 4 $compare_dir/block_$corner.sdc
  set channel [open $compare_dir/block_$corner.sdc]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel
  set moved {}
  set left 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^current_design } $line]} continue
    if {[regexp {^(set_(?:input|output)_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line -> command delay head reference tail]} {
      set words "$head$tail"
      if {[regexp {(^| )-max( |$)} $words]} {
        set arrival [get_property [get_pins $reference] arrival_max_rise]
      } elseif {[regexp {(^| )-min( |$)} $words]} {
        set arrival [get_property [get_pins $reference] arrival_min_rise]
      } else {
        error "port_timing: a delay with a reference pin has neither -max nor -min: $line"
      }
      # an output delay counts back from the reference arrival
      set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      lappend moved "$command [format %.4f $delay] [string trim $words]"
      continue
    }
    if {[regexp {get_(pins|cells|nets) } $line]} {
      incr left
      continue
    }
    lappend moved $line
  }
  set channel [open $compare_dir/fbc_encoder_wrapper_$corner.sdc w]
  puts $channel [join $moved \n]
  close $channel
  puts "port_timing: [llength $moved] constraints moved to the wrapper, $left left inside the block"
} else {
  # the model for the latest times, its early copy for the earliest
  read_liberty -max $::env(MODEL_LIB)
  read_liberty -min $::env(MODEL_LIB_EARLY)
  read_verilog $compare_dir/fbc_encoder_wrapper.v
  link_design fbc_encoder_wrapper
  read_sdc $compare_dir/fbc_encoder_wrapper_$corner.sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
}

# port table
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc write_table {path} {
  set channel [open $path w]
  puts $channel "port\tdirection\tsetup_slack\thold_slack\tarrival_max\tarrival_min\tslew_max"
  foreach {name direction} [port_bits] {
    if {$name in $::clock_ports} continue
    set port [get_ports $name]
    if {$direction eq "input"} {
      set row [list [ps [path_slack $port max]] [ps [path_slack $port min]] - - -]
    } else {
      # the slew of an output that no clock reaches (a tie) is left out
      set arrival [path_arrival $port max]
      set slew [expr {$arrival eq "" ? "" : [get_property $port slew_max]}]
      set row [list - - [ps $arrival] [ps [path_arrival $port min]] [ps $slew]]
    }
    puts $channel [join [concat [list $name $direction] $row] \t]
  }
  close $channel
  puts "port_timing: $path"
}
write_table $compare_dir/${side}_$corner.tsv

# sweep of output loads and input transitions
# Each point sets every output's load, or the transition at every input but
# the clocks, on both sides. The block reads its parasitics again at each
# point, because a net keeps the reduced model of the load that it was
# first timed with (on run 022's top, m_axi_awprot[0] kept its 4 fF arrival
# of 758 ps at SS under 16 fF until the SPEF was read again).
proc sweep_point {} {
  if {$::side eq "block"} {
    read_spef $::env(TOP_SPEF)
  }
}
set inputs {}
foreach {name direction} [port_bits] {
  if {$direction eq "input" && $name ni $clock_ports} {
    lappend inputs [get_ports $name]
  }
}
set transitions [expr {[info exists ::env(COMPARE_TRANSITIONS)] ? $::env(COMPARE_TRANSITIONS) : ""}]
foreach transition $transitions {
  set_input_transition $transition $inputs
  sweep_point
  write_table $compare_dir/${side}_${corner}_transition$transition.tsv
}
if {[llength $transitions]} {
  set_input_transition 0 $inputs
}
set loads [expr {[info exists ::env(COMPARE_LOADS)] ? $::env(COMPARE_LOADS) : ""}]
foreach load $loads {
  set_load -pin_load $load [all_outputs]
  sweep_point
  write_table $compare_dir/${side}_${corner}_load$load.tsv
}
