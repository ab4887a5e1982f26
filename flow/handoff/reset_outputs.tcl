# delays from each reset's asserting edge to the outputs of the routed
# block at one corner, under the timing model's own conditions
source [file dirname [info script]]/corner_libraries.tcl
source [file dirname [info script]]/parasitics.tcl
read_db $::env(TOP_ODB)
read_checked_spef $::env(TOP_SPEF)

set ::env(SIGNOFF_MODE) func
set ::env(TOP_VIEWS) 1
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Each reset reaches its outputs through the asynchronous clear of its
# synchronizer, which OpenSTA does not time unless asked to.
sta::set_preset_clr_arcs_enabled 1

# The SDC bounds each reset by set_max_delay and takes it out of hold
# timing, so the earliest paths are found here under a minimum delay of 0.
# Both bounds ignore clock latency, and every path starts at 0 on the port.
suppress_msg 1010
set gated $::env(RESETS_GATED)
set registered $::env(RESETS_REGISTERED)
set outputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "output"} {
    lappend outputs [get_full_name $port]
  }
}
foreach reset [concat $gated $registered] {
  if {![llength [get_ports -quiet $reset]]} {
    error "reset_outputs: no port $reset"
  }
  unset_path_exceptions -hold -from [get_ports $reset]
  set_min_delay 0 -ignore_clock_latency -from [get_ports $reset]
}

proc delay {reset output edge side} {
  set ends [find_timing_paths -fall_from [get_ports $reset] -${edge}_to [get_ports $output] -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set start [lindex [get_property $end points] 0]
  set value [expr {[get_property [$end path] arrival] - [get_property $start arrival]}]
  if {![string is double -strict $value] || $value <= 0.0 || $value > 1e6} {
    error "reset_outputs: $reset to $output ($edge, $side) gives $value"
  }
  return [list $value [clear_of $end]]
}

# the register whose asynchronous set or clear the path crosses, if any
proc clear_of {end} {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {RESETN SETN}} {
      return [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return "-"
}

# A gated reset must reach an output, and a registered one none, since the
# outputs then follow it only at a clock edge. The latest path names the
# register whose clear it crosses.
set rows {}
foreach reset [concat $gated $registered] {
  set reached 0
  foreach output $outputs {
    foreach edge {rise fall} {
      set latest [delay $reset $output $edge max]
      set earliest [delay $reset $output $edge min]
      if {$latest eq "" && $earliest eq ""} continue
      if {$latest eq "" || $earliest eq ""} {
        error "reset_outputs: $reset to $output ($edge) has only one of its earliest and latest paths"
      }
      lassign $latest latest through
      lassign $earliest earliest
      lappend rows [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $reset $output $edge $through $earliest $latest]
      incr reached
    }
  }
  puts "reset_outputs: $reset reaches $reached output edges at $corner"
  if {$reset in $gated && !$reached} {
    error "reset_outputs: $reset reaches no output at $corner"
  }
  if {$reset in $registered && $reached} {
    error "reset_outputs: $reset reaches $reached output edges at $corner without a clock edge"
  }
}

set channel [open $::env(RESET_TABLE) w]
puts $channel "reset\toutput\tedge\tthrough\tmin_ps\tmax_ps"
puts $channel [join $rows \n]
close $channel
puts "reset_outputs: $::env(RESET_TABLE)"
