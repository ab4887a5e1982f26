# A written SDC read into a fresh session on the netlist at SS, with the
# worst slacks of the session that wrote it.
set ::env(HANDOFF_CORNER) SS
source [file dirname [info script]]/corner_libraries.tcl
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
source [file dirname [info script]]/parasitics.tcl
read_checked_spef $::env(SDC_SPEF_SS)
read_sdc $::env(SDC_OUT)

set failed 0
set channel [open $::env(HANDOFF_WORK)/[file tail $::env(SDC_OUT)].slacks]
foreach {side written} [read $channel] {
  set path_delay [expr {$side eq "setup" ? "max" : "min"}]
  set read [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]]
  set status [expr {abs($read - $written) <= 0.05 ? "ok  " : "FAIL"}]
  if {$status eq "FAIL"} {
    set failed 1
  }
  puts "$status [file tail $::env(SDC_OUT)] worst $side $read ps, written from a session with $written ps"
}
close $channel
exit $failed
