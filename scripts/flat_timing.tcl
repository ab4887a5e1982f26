set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_RUN_DIR)
file mkdir $out
set result [open $out/result.tsv w]

proc fail {text} {
  puts "ERROR $text"
  exit 1
}

proc record {key value} {
  puts $::result "$key\t$value"
  flush $::result
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# inputs
set sdc_files {func flow/top/fbc_encoder.sdc scan_shift flow/top/fbc_encoder_scan.sdc}
if {![dict exists $sdc_files $mode]} {
  fail "unknown mode $mode, expected one of [dict keys $sdc_files]"
}
set sdc [dict get $sdc_files $mode]

set corners {slow {SS ss} fast {FF ff}}
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner, expected one of [dict keys $corners]"
}
lassign [dict get $corners $corner] kit_corner sensor_corner

set kit_libs $::env(PLATFORM_DIR)/lib/NLDM
set cell_libs {}
set seq_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $kit_libs/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
    $kit_libs/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
    $kit_libs/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
    $kit_libs/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  lappend seq_libs $kit_libs/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
# the SRAMs have typical views only
set macro_libs [list $kit_libs/fakeram7_128x64.lib $kit_libs/fakeram7_256x32.lib views/fbc_sensor_${sensor_corner}.lib]

set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
foreach file [list {*}$cell_libs {*}$seq_libs {*}$macro_libs $top_netlist $lane_netlist $top_spef $lane_spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
record mode $mode
record corner $corner

# libraries
suppress_msg 1212
foreach library [list {*}$cell_libs {*}$macro_libs] {
  read_liberty $library
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as it is
# in shift, so every gated register would go untimed. The clock gates are read
# from a copy of the sequential views in the run folder with the condition
# taken off their CLK to GCLK arcs.
set condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $out/liberty
foreach library $seq_libs {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set length [string length $text]
  set text [string map [list $condition ""] $text]
  if {[string length $text] == $length} {
    fail "no clock gate condition in $library"
  }
  set copy $out/liberty/[file tail $library]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}

# design
read_verilog $top_netlist
read_verilog $lane_netlist
# a cell that no library or netlist defines stops the link instead of becoming a black box
link_design -no_black_boxes fbc_encoder

set lanes [lsort [lmap cell [get_cells -filter "ref_name == fbc_lane" *] { get_full_name $cell }]]
if {$lanes ne {u_lane_0 u_lane_1 u_lane_2 u_lane_3}} {
  fail "expected u_lane_0 to u_lane_3 as instances of fbc_lane, found [llength $lanes]: $lanes"
}
foreach lane $lanes {
  if {![get_property [get_cells $lane] is_hierarchical]} {
    fail "$lane is a leaf cell, so the lane netlist did not define fbc_lane"
  }
}
set leaf_count [sta::network_leaf_instance_count]
record leaf_instances $leaf_count
puts "flat: linked fbc_encoder, $leaf_count leaf instances"

# parasitics
# The top's SPEF must be read before the lanes'. Each lane's file then adds
# its side of every boundary net to the top's. In the other order the top's
# file replaces the lanes' part of those nets.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  sta::set_path_divider /
  if {$status} {
    fail "read_spef $file: $message"
  }
  return $text
}

proc open_at_top {name} {
  set pin [get_pins -quiet $name]
  return [expr {$pin ne "" && [$pin net] eq "NULL"}]
}

proc check_messages {text file path} {
  set open_ports 0
  foreach line [split $text \n] {
    if {$line eq ""} continue
    # a lane port that the top leaves unconnected has no net above the lane
    if {$path ne "" && [regexp "^Warning 1655: \\S+ line \\d+, (\\S+) not connected to net $path/(\\S+)\\.$" $line -> port net]
        && $port eq $net && [open_at_top $path/$port]} {
      incr open_ports
      continue
    }
    fail "read_spef $file: $line"
  }
  return $open_ports
}

check_messages [read_parasitics $top_spef] $top_spef ""
set open_ports 0
foreach lane $lanes {
  incr open_ports [check_messages [read_parasitics $lane_spef -path $lane] $lane_spef $lane]
}
puts "flat: read $top_spef, and $lane_spef for each lane, $open_ports lane ports open at the top"

# A driver without a load has no net in a SPEF (unread inputs, unused SRAM
# outputs, the tree's dummy loads), so only loaded drivers count.
proc has_load {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
# A partially annotated driver is listed with its missing loads below it.
# FLAT_ALLOW_LOADS names loads that may be missing, for a known defect of a
# run; such a driver is counted apart and named in the result.
set allowed_loads [expr {[info exists ::env(FLAT_ALLOW_LOADS)] ? $::env(FLAT_ALLOW_LOADS) : {}}]
set listed 0
set unannotated 0
set unloaded 0
set allowed {}
set totals {}
set kind ""
set partial {}
set channel [open $out/annotation.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set totals $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "unknown driver $name in $out/annotation.rpt"
    }
    if {$kind eq "partially unannotated"} {
      dict set partial $name {}
    } elseif {[has_load [sta::get_port_pin_error pin $pin]]} {
      incr unannotated
    } else {
      incr unloaded
    }
  } elseif {[regexp {^  (\S+)$} $line -> load] && [dict size $partial]} {
    dict lappend partial [lindex [dict keys $partial] end] $load
  } elseif {$line ne ""} {
    fail "unparsed line in $out/annotation.rpt: $line"
  }
}
close $channel
dict for {driver loads} $partial {
  set missing [lmap load $loads {string map {\\ {}} $load}]
  set open {}
  foreach load $missing {
    if {[lsearch -exact $allowed_loads $load] < 0} {
      lappend open $load
    }
  }
  if {[llength $missing] && ![llength $open]} {
    lappend allowed "$driver:[join $missing ,]"
  } else {
    incr unannotated
  }
}
record allowed_unannotated [expr {[llength $allowed] ? [join $allowed " "] : "none"}]
if {![dict exists $totals unannotated] || $listed != [tcl::mathop::+ {*}[dict values $totals]]} {
  fail "$out/annotation.rpt lists $listed drivers against its totals $totals"
}
record unannotated $unannotated
record unloaded_drivers $unloaded

# constraints, as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $kit_corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints never name the SRAMs inside the lanes. Their views are
# typical only, so they take 10% each way as in the lane's constraints.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# untimed logic
check_setup -verbose -no_clock -unconstrained_endpoints > $out/check_setup.rpt
set counts {unconstrained 0 unclocked 0}
set section ""
set unconstrained {}
set channel [open $out/check_setup.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    dict set counts unconstrained $count
    set section unconstrained
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    dict set counts unclocked $count
    set section unclocked
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section ne ""} {
    if {$section eq "unconstrained"} {
      lappend unconstrained $name
    }
  } elseif {![regexp {^Warning 1010: No common period} $line] && $line ne ""} {
    fail "unparsed line in $out/check_setup.rpt: $line"
  }
}
close $channel
if {[llength $unconstrained] != [dict get $counts unconstrained]} {
  fail "$out/check_setup.rpt names [llength $unconstrained] unconstrained endpoints against its count [dict get $counts unconstrained]"
}
dict for {key count} $counts {
  record $key $count
}

# bounds of the unconstrained endpoints
# check_setup counts a setup check without a clocked arrival as unconstrained,
# even where a max delay from an input port bounds every path into it. Each
# such endpoint is written with the ports that its paths start from, whether
# every path is bounded, and its worst slack, for flat_timing.py to hold
# against the list of known endpoints.
set table [open $out/unconstrained.tsv w]
foreach name $unconstrained {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unknown endpoint $name in $out/check_setup.rpt"
  }
  set starts {}
  set bounded 1
  set worst none
  foreach end [find_timing_paths -to $pin -path_delay max -unconstrained -group_path_count 1000 \
                 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    dict set starts [get_full_name [get_property $end startpoint]] {}
    if {![$end is_path_delay]} {
      set bounded 0
      continue
    }
    set slack [ps [$end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {![dict size $starts]} {
    set bounded 0
    dict set starts none {}
  }
  puts $table [join [list $name [join [lsort [dict keys $starts]] ,] $bounded $worst] \t]
}
close $table

# slack
set check_names {max setup min hold}
foreach {side check} $check_names {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    fail "no constrained $check endpoint"
  }
  set violations 0
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$end slack]
    if {$slack < 0} {
      incr violations
      set total [expr {$total + $slack}]
    }
  }
  record ${check}_wns_ps [ps $worst]
  record ${check}_tns_ps [ps $total]
  record ${check}_violations $violations
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout input_pin} -digits 1 > $out/$check.rpt
}

# clock sinks
proc sink_group {name kind} {
  set group spine
  regexp {^(u_lane_\d)/} $name -> group
  return "$group $kind"
}

set clock_pins {}
set groups {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
  set name [get_full_name [$pin instance]]
  dict set clock_pins $name $pin
  dict lappend groups [sink_group $name registers] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram7_*" *] {
  set name [get_full_name $cell]
  dict lappend groups [sink_group $name SRAMs] [get_pins $name/clk]
}

# lane boundaries
# The spine registers that launch into a lane or capture from it are its
# boundary registers, which the lane's port budgets count from.
set boundary [open $out/boundary.txt w]
puts $boundary [format "%-10s %-10s %12s %12s %10s" lane direction "setup (ps)" "hold (ps)" "registers"]
foreach lane $lanes {
  set inputs [get_pins -filter "direction == input && name != clk" $lane/*]
  set outputs [get_pins -filter "direction == output" $lane/*]
  foreach direction {in out} pins [list $inputs $outputs] {
    set row [format "%-10s %-10s" $lane $direction]
    set spine_registers {}
    foreach {side check} $check_names {
      set slack none
      foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set value [ps [$end slack]]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
        set pin [get_property $end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $name] && [sink_group $name registers] eq "spine registers"} {
          dict set spine_registers $name 1
        }
      }
      append row [format " %12s" $slack]
      record ${check}_${direction}_${lane}_ps $slack
    }
    puts $boundary [format "%s %10d" $row [dict size $spine_registers]]
    foreach name [dict keys $spine_registers] {
      dict lappend groups "spine at $lane" [dict get $clock_pins $name]
    }
  }
}
close $boundary

set lane_pins [get_pins -filter "name != clk" [lmap lane $lanes { string cat $lane /* }]]
foreach {side check} $check_names {
  report_checks -through $lane_pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $out/boundary_$check.rpt
}

# clock latency at the sinks
# Every register and SRAM of the design takes the rising edge of its clock.
proc latency {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

set table [open $out/latency.txt w]
puts $table [format "%-20s %6s %10s %10s %10s %10s" "clk sinks" count "min (ps)" "mean (ps)" "max (ps)" "spread"]
set means {}
foreach key [lsort [dict keys $groups]] {
  set values {}
  foreach pin [lsort -unique [dict get $groups $key]] {
    lappend values [latency $pin min] [latency $pin max]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $key $mean
  puts $table [format "%-20s %6d %10.1f %10.1f %10.1f %10.1f" $key [expr {[llength $values] / 2}] $low $mean $high [expr {$high - $low}]]
  set label [string map {" " _} $key]
  record latency_mean_${label}_ps [format %.1f $mean]
  record latency_spread_${label}_ps [format %.1f [expr {$high - $low}]]
}

puts $table ""
puts $table [format "%-10s %34s" lane "lane mean less boundary mean (ps)"]
foreach lane $lanes {
  if {![dict exists $means "spine at $lane"]} {
    fail "no spine register meets $lane"
  }
  set offset [expr {[dict get $means "$lane registers"] - [dict get $means "spine at $lane"]}]
  puts $table [format "%-10s %34.1f" $lane $offset]
  record latency_offset_${lane}_ps [format %.1f $offset]
}
close $table

record complete 1
close $result
puts "flat: $mode $corner complete"
exit 0
