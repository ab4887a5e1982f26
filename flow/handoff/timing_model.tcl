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

# Clock to output arcs at the port load
# write_timing_model times each output with the port's load taken off and
# adds the load back through the driver's own table, so the delay that the
# load adds along the route to the port is lost (27 ps at SS on run 016,
# where m_axi_awprot[0] hangs on a resistive route of 31 fF). Every latest
# clock to output arrival is measured again here, without derates as the
# arcs are nominal, on the nets reduced again with the SDC's load, since
# the tool leaves them reduced without it. The arrival is the path's own,
# with the clock latency that a -ignore_clock_latency bound leaves out of
# its data arrival. The arc's cell_rise and cell_fall tables are then
# shifted to give that arrival at the load the arc will see, the pin's
# capacitance plus the SDC's load. The tables keep the driver's slope, so
# the correction holds near that load.
# The tool's arcs carry only the latest arrival, which a level above would
# also take as the earliest, and so read its hold optimistically (by up to
# 162 ps at SS on run 016, at apb_prdata[17]). The earliest clock to output
# arrival is measured the same way, and written into an early model, the
# same library with each clock to output arc's delay tables giving that
# arrival at the load, for a timer to read as the minimum library
# (read_liberty -min in OpenSTA). Two arcs from one clock pin in one library
# would not serve, because OpenSTA keeps only the first of two arcs that
# have no condition.
# The transition tables hold the driver's own slew, which leaves out what
# the route to the port adds (42 ps in the model against 403 ps at the port
# at SS on run 016, m_axi_awprot[0]). They are shifted in the same way to
# the latest slew measured at the port.
unset_timing_derate
read_spef $::env(TOP_SPEF)
set arrivals {}
set earliest {}
set slews {}
set port_loads {}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "output"} continue
  set name [get_full_name $port]
  dict set port_loads $name [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    + [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]]}]
  dict for {clock source} $clock_ports {
    foreach {edge to} {rise -rise_to fall -fall_to} {
      # paths from the inputs belong to the combinational arcs
      set ends [find_timing_paths -from [get_clocks $clock] $to $port -path_delay max]
      if {[llength $ends] && [[get_property [lindex [get_property [lindex $ends 0] points] 0] pin] is_top_level_port]} {
        set ends [find_timing_paths -from [get_clocks $clock] $to $port -path_delay max \
          -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
      }
      foreach end $ends {
        set start [get_property [lindex [get_property $end points] 0] pin]
        if {[$start is_top_level_port]} continue
        dict set arrivals [list $name $source rising_edge $edge] [get_property [$end path] arrival]
        break
      }
      # the earliest arrival, from the path with the least hold slack
      set ends [find_timing_paths -from [get_clocks $clock] $to $port -path_delay min]
      if {[llength $ends] && [[get_property [lindex [get_property [lindex $ends 0] points] 0] pin] is_top_level_port]} {
        set ends [find_timing_paths -from [get_clocks $clock] $to $port -path_delay min \
          -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
      }
      foreach end $ends {
        set start [get_property [lindex [get_property $end points] 0] pin]
        if {[$start is_top_level_port]} continue
        dict set earliest [list $name $source rising_edge $edge] [get_property [$end path] arrival]
        break
      }
    }
  }
  dict set slews [list $name rise] [get_property $port slew_max_rise]
  dict set slews [list $name fall] [get_property $port slew_max_fall]
}
# Where the SDC asks no hold at a port (the chain outputs in func, under a
# hold false path), no earliest path is timed, and the earliest arc equals
# the latest. Any other port without one stops the model.
set no_hold {}
foreach key [dict keys $arrivals] {
  if {[dict exists $earliest $key]} continue
  set port [get_ports [lindex $key 0]]
  if {[llength [find_timing_paths -from [get_clocks [dict get [lreverse $clock_ports] [lindex $key 1]]] \
        -to $port -path_delay min -unconstrained]]} {
    error "timing_model: no earliest clock to output arrival for [join $key { }]"
  }
  if {![string match scan_out* [lindex $key 0]]} {
    error "timing_model: [lindex $key 0] has no hold check, and only the chain outputs may lack one"
  }
  dict set earliest $key [dict get $arrivals $key]
  dict set no_hold [lindex $key 0] 1
}

# The combinational arcs (apb_paddr and the other APB inputs to apb_prdata
# and apb_pslverr) carry the latest delay too, 10 ps later than the earliest
# at apb_pslverr at SS on run 016. Each arc's earliest delay, input to
# output, is measured as the least over its paths, for the early model.
set comb_arcs {}
set channel [open $model.nominal]
set pin ""
set related ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : combinational;} $line]} {
    dict set comb_arcs [list $pin $related] 1
  }
}
close $channel
set comb_delays {}
set comb_kept {}
foreach arc [dict keys $comb_arcs] {
  lassign $arc output input
  foreach {edge to} {rise -rise_to fall -fall_to} {
    set ends [find_timing_paths -from [get_ports $input] $to [get_ports $output] -path_delay min]
    if {![llength $ends]} {
      set ends [find_timing_paths -from [get_ports $input] $to [get_ports $output] -path_delay min -unconstrained]
    }
    if {![llength $ends]} {
      # The SDC asks no hold from the resets and the test controls, so
      # such arcs keep the tool's delay. Any other input stops the model.
      if {![regexp {^(rst_n|presetn|scan_.*)$} $input]} {
        error "timing_model: no earliest path from $input to $output ($edge)"
      }
      dict set comb_kept [list $output $input $edge] 1
      continue
    }
    set path [[lindex $ends 0] path]
    set start [lindex [get_property [lindex $ends 0] points] 0]
    dict set comb_delays [list $output $input $edge] [expr {[get_property $path arrival] - [get_property $start arrival]}]
  }
}

proc table_value {axis values load} {
  if {[llength $axis] == 1} {
    return [lindex $values 0]
  }
  set index 0
  while {$index < [llength $axis] - 2 && $load > [lindex $axis $index+1]} {
    incr index
  }
  lassign [lrange $axis $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# new values into the model
set channel [open $model.nominal]
set lines [split [read $channel] \n]
close $channel
set pin ""
set related ""
set role ""
set edge ""
set table ""
set axis {}
set capacitance 0.0
set replaced 0
set written {}
set shifted {}
set largest {0.0 ""}
set largest_slew {0.0 ""}
set slewed {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set capacitance 0.0
  } elseif {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> capacitance]} {
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> role]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    set table constraint
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table cell
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line -> edge]} {
    set table transition
  } elseif {[regexp {^\s*\w+\(} $line] && ![regexp {^\s*(index_\d|values)\(} $line]} {
    set table ""
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> axis_text]} {
    set axis [split [string map {" " ""} $axis_text] ,]
  } elseif {$table eq "cell" && $role eq "rising_edge" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent old]} {
    set key [list $pin $related $role $edge]
    if {![dict exists $arrivals $key]} {
      error "timing_model: no clock to output arrival measured for the $edge arc of $pin from $related"
    }
    set values [split [string map {" " ""} $old] ,]
    set load [expr {$capacitance + [dict get $port_loads $pin]}]
    set shift [expr {[dict get $arrivals $key] - [table_value $axis $values $load]}]
    set line [format {%svalues("%s");} $indent [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]]
    dict set shifted $key 1
    if {abs($shift) > abs([lindex $largest 0])} {
      set largest [list $shift "$pin $edge"]
    }
  } elseif {$table eq "transition" && $role eq "rising_edge" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent old]} {
    set values [split [string map {" " ""} $old] ,]
    set load [expr {$capacitance + [dict get $port_loads $pin]}]
    set shift [expr {[dict get $slews [list $pin $edge]] - [table_value $axis $values $load]}]
    set line [format {%svalues("%s");} $indent [join [lmap value $values {format %.5f [expr {max($value + $shift, 0.001)}]}] ,]]
    dict set slewed [list $pin $related $edge] 1
    if {abs($shift) > abs([lindex $largest_slew 0])} {
      set largest_slew [list $shift "$pin $edge"]
    }
  } elseif {$table eq "constraint" && [regexp {^(\s*)values\("([-0-9.eE]+)"\);} $line -> indent old]} {
    set key [list $pin $related $role $edge]
    if {[dict exists $checks $key]} {
      set line [format {%svalues("%.5f");} $indent [dict get $checks $key]]
      dict set written $key 1
      incr replaced
    }
  }
  lappend lines_out $line
}
if {[dict size $shifted] != [dict size $arrivals]} {
  error "timing_model: [expr {[dict size $arrivals] - [dict size $shifted]}] measured clock to output arrivals have no arc in the model"
}
if {[dict size $written] != [dict size $checks]} {
  error "timing_model: [expr {[dict size $checks] - [dict size $written]}] measured checks have no arc in the model"
}
if {[dict size $slewed] != [dict size $shifted]} {
  error "timing_model: [dict size $shifted] clock to output delay tables, but [dict size $slewed] transition tables shifted"
}

# the early model: the same library, in which each clock to output timing
# group has its delay tables moved by the earliest less the latest arrival
set final {}
set early {}
set pin ""
set group {}
set depth 0
set copies 0
set largest_early {0.0 ""}
set comb_shifted 0
set largest_comb {0.0 ""}
foreach line $lines_out {
  if {$depth == 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set capacitance 0.0
    }
    regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> capacitance
    if {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    lappend final $line
    lappend early $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} continue
  set depth 0
  lappend final {*}$group
  set text [join $group \n]
  if {[regexp {timing_type : combinational;} $text] && [regexp {related_pin : "([^"]+)";} $text -> related]} {
    # the earliest delay at the arc's load
    set copy {}
    set edge ""
    foreach item $group {
      if {[regexp {^\s*cell_(rise|fall)\(} $item -> edge]} {
      } elseif {[regexp {^\s*\w+\(} $item] && ![regexp {^\s*(index_\d|values)\(} $item]} {
        set edge ""
      } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $item -> axis_text]} {
        set axis [split [string map {" " ""} $axis_text] ,]
      } elseif {$edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $item -> indent old]} {
        if {[dict exists $comb_kept [list $pin $related $edge]]} {
          lappend copy $item
          continue
        }
        set values [split [string map {" " ""} $old] ,]
        set load [expr {$capacitance + [dict get $port_loads $pin]}]
        set shift [expr {[dict get $comb_delays [list $pin $related $edge]] - [table_value $axis $values $load]}]
        if {$shift > 0.0} {
          # a later earliest than the tool's latest keeps the tool's
          set shift 0.0
        }
        if {abs($shift) > abs([lindex $largest_comb 0])} {
          set largest_comb [list $shift "$related to $pin $edge"]
        }
        set item [format {%svalues("%s");} $indent [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]]
        incr comb_shifted
      }
      lappend copy $item
    }
    lappend early {*}$copy
    continue
  }
  if {![regexp {timing_type : rising_edge;} $text] || ![regexp {related_pin : "([^"]+)";} $text -> related]} {
    lappend early {*}$group
    continue
  }
  set copy {}
  set edge ""
  foreach item $group {
    if {[regexp {^\s*cell_(rise|fall)\(} $item -> edge]} {
    } elseif {[regexp {^\s*\w+\(} $item] && ![regexp {^\s*(index_\d|values)\(} $item]} {
      set edge ""
    } elseif {$edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $item -> indent old]} {
      set key [list $pin $related rising_edge $edge]
      set shift [expr {[dict get $earliest $key] - [dict get $arrivals $key]}]
      if {$shift > 0.0} {
        error "timing_model: the earliest arrival of $pin ($edge) is later than the latest"
      }
      if {abs($shift) > abs([lindex $largest_early 0])} {
        set largest_early [list $shift "$pin $edge"]
      }
      set values [split [string map {" " ""} $old] ,]
      set item [format {%svalues("%s");} $indent [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]]
    }
    lappend copy $item
  }
  lappend early {*}$copy
  incr copies
}
if {$depth != 0} {
  error "timing_model: a timing group of $pin does not close"
}
if {$comb_shifted != [dict size $comb_delays]} {
  error "timing_model: $comb_shifted combinational delay tables in the early model for [dict size $comb_delays] measured"
}
if {$copies * 2 != [dict size $shifted]} {
  error "timing_model: $copies earliest arcs written for [dict size $shifted] clock to output delay tables"
}

set channel [open $model w]
puts -nonewline $channel [join $final \n]
close $channel
set early_model [file rootname $model]_early.lib
set early_text [join $early \n]
if {![regsub "^library \\(fbc_encoder_$corner\\)" $early_text "library (fbc_encoder_${corner}_early)" early_text]} {
  error "timing_model: no library name fbc_encoder_$corner at the head of the model"
}
set channel [open $early_model w]
puts -nonewline $channel $early_text
close $channel
file delete $model.nominal
puts "timing_model: $model, $replaced input check values with on-chip variation"
puts "timing_model: [dict size $shifted] clock to output tables moved to the arrival at the port load,\
  largest shift [format %+.2f [lindex $largest 0]] ps ([lindex $largest 1])"
puts "timing_model: [dict size $slewed] transition tables moved to the slew at the port,\
  largest shift [format %+.2f [lindex $largest_slew 0]] ps ([lindex $largest_slew 1])"
puts "timing_model: $comb_shifted combinational delay tables at the earliest delay in the early model,\
  largest shift [format %+.2f [lindex $largest_comb 0]] ps ([lindex $largest_comb 1]);\
  [dict size $comb_kept] kept as the tool wrote them, from inputs without a hold check:\
  [lsort -unique [lmap key [dict keys $comb_kept] {lindex $key 1}]]"
puts "timing_model: [dict size $no_hold] outputs without a hold check, whose earliest arc equals the latest:\
  [join [dict keys $no_hold] { }]"
puts "timing_model: $early_model, $copies clock to output arcs at the earliest arrival,\
  largest distance from the latest [format %+.2f [lindex $largest_early 0]] ps ([lindex $largest_early 1])"
