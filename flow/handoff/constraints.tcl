# One mode's constraints as the timer holds them after the project's SDC,
# written with write_sdc so that they need no helper file. The three corners
# are loaded together, so that each budget counts from the register nearest
# the mean clock arrival at every corner, as one file for all corners must.
set mode $::env(SDC_MODE)
set out $::env(SDC_OUT)
file mkdir [file dirname $out]

set corners {SS TT FF}
set libraries {}
foreach name $corners {
  set ::env(HANDOFF_CORNER) $name
  source [file dirname [info script]]/corner_libraries.tcl
  dict set libraries $name $corner_libraries
}
read_db $::env(SDC_ODB)

foreach name $corners {
  read_spef -name $name $::env(SDC_SPEF_$name)
}
set_mode $mode
foreach name $corners {
  define_scene ${mode}_$name -mode $mode -liberty [dict get $libraries $name] -spef $name
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
sta::set_cmd_scene ${mode}_SS
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $out

# worst slacks at SS, for the read-back check
set channel [open $::env(HANDOFF_WORK)/[file tail $out].slacks w]
puts $channel "setup [format %.4f [sta::time_sta_ui [sta::worst_slack_scene ${mode}_SS max]]]"
puts $channel "hold [format %.4f [sta::time_sta_ui [sta::worst_slack_scene ${mode}_SS min]]]"
close $channel
puts "constraints: $out"
