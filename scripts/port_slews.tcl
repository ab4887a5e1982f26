# output transitions of the routed top at one corner, in sign-off's
# functional conditions with the 4 fF port load

source $::env(HANDOFF_ROOT)/flow/handoff/corner_libraries.tcl
source $::env(HANDOFF_ROOT)/flow/handoff/parasitics.tcl
read_db $::env(PORTS_ODB)
read_checked_spef $::env(PORTS_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(HANDOFF_ROOT)/flow/top/fbc_encoder.sdc
set_propagated_clock [all_clocks]

set channel [open $::env(PORTS_OUT) w]
puts $channel "port\tcorner\tslew_rise_ps\tslew_fall_ps\tload_ff"
set count 0
foreach port [get_ports -filter "direction == output" *] {
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  if {$rise eq "" || $fall eq ""} {
    error "port_slews: no slew at [get_full_name $port]"
  }
  set load [sta::port_ext_pin_cap $port max]
  puts $channel [format "%s\t%s\t%.2f\t%.2f\t%.2f" [get_full_name $port] $corner \
    $rise $fall [sta::capacitance_sta_ui $load]]
  incr count
}
close $channel
if {!$count} {
  error "port_slews: no output port"
}
puts "port_slews: $count outputs at $corner in $::env(PORTS_OUT)"
