# one corner per session, so each model keeps its own clock to output
source [file dirname [info script]]/corner_libraries.tcl
source [file dirname [info script]]/parasitics.tcl
read_db $::env(TOP_ODB)
read_checked_spef $::env(TOP_SPEF)

# The model is written without port drivers, and with the clocks propagated
# from a source latency of 0, so that its arcs carry the insertion delay.
set ::env(SIGNOFF_MODE) func
set ::env(TOP_VIEWS) 1
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The SDC times the block while it finds the mean clock arrival, and the
# nets keep their reduced models with the output loads from then on.
# write_timing_model takes the loads off and adds them back through the
# driver's table, so the parasitics are read again to avoid counting them
# twice (14 ps at every output at SS on run 012).
read_spef $::env(TOP_SPEF)

file mkdir $::env(HANDOFF_DIR)
set model $::env(HANDOFF_DIR)/fbc_encoder_$corner.lib
write_timing_model -library_name fbc_encoder_$corner -cell_name fbc_encoder $model.nominal

# On-chip variation at the input checks
# write_timing_model takes the derates off, so its setup and hold values at
# the inputs miss the 5% of the data path and of the capture clock (up to
# 37 ps at SS on run 012). Each value is measured again here with the
# derates in place, as the worst register check that the port reaches, by
# the same sum as the tool's: data delay from the port, less the capture
# clock latency, plus the register's own setup, and the reverse for hold.
# Paths that end at an output port stay out, since the model has their own
# input to output arcs. A port bounded by set_max_delay -ignore_clock_latency
# gets its check without the capture latency, as the bound counts it.
suppress_msg 1010
proc ui {seconds} {
  sta::time_sta_ui $seconds
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}
set checks {}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} continue
  foreach {side role} {max setup_rising min hold_rising} {
    foreach {edge from} {rise -rise_from fall -fall_from} {
      set ends [find_timing_paths $from $port -path_delay $side -group_path_count 200 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        if {[[$end pin] is_top_level_port] || !([$end is_check] || [$end is_path_delay])} continue
        set edge_of_clock [$end target_clk_edge]
        if {$edge_of_clock eq "NULL"} continue
        set clock [get_name [$edge_of_clock clock]]
        set key [list $name [dict get $clock_ports $clock] $role $edge]
        if {[dict exists $checks $key]} continue
        set start [lindex [get_property $end points] 0]
        set data [expr {[ui [$end data_arrival_time]] - [get_property $start arrival]}]
        # every bound in the SDC ignores clock latency
        set latency [expr {[$end is_path_delay] ? 0.0 : [ui [$end target_clk_delay]]}]
        set margin [ui [$end margin]]
        set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        dict set checks $key $value
      }
    }
  }
}

# new values into the model
set channel [open $model.nominal]
set lines [split [read $channel] \n]
close $channel
set pin ""
set related ""
set role ""
set edge ""
set replaced 0
set written {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> role]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
  } elseif {[regexp {^(\s*)values\("([-0-9.eE]+)"\);} $line -> indent old]} {
    set key [list $pin $related $role $edge]
    if {[dict exists $checks $key]} {
      set line [format {%svalues("%.5f");} $indent [dict get $checks $key]]
      dict set written $key 1
      incr replaced
    }
  }
  lappend lines_out $line
}
if {[dict size $written] != [dict size $checks]} {
  error "timing_model: [expr {[dict size $checks] - [dict size $written]}] measured checks have no arc in the model"
}
set channel [open $model w]
puts -nonewline $channel [join $lines_out \n]
close $channel
file delete $model.nominal
puts "timing_model: $model, $replaced input check values with on-chip variation"
