proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# worst hold and setup of every mode and corner, in ps, and the worst hold
# endpoint, with the worst hold endpoints written to a file
proc worst_slacks {file} {
  close [open $file w]
  set found {}
  foreach scene [sta::scenes] {
    sta::redirect_string_begin
    report_checks -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end
    set text [sta::redirect_string_end]
    set channel [open $file a]
    puts $channel "scene $scene"
    puts -nonewline $channel $text
    close $channel
    set worst ""
    foreach {line endpoint slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((?:MET|VIOLATED)\)$} $text] {
      if {$worst eq "" || $slack < $lowest} {
        set worst $endpoint
        set lowest $slack
      }
    }
    if {$worst eq ""} {
      error "hold_eco: no hold endpoint read from the report of $scene"
    }
    dict set found $scene [list [ps [sta::worst_slack_scene $scene min]] [ps [sta::worst_slack_scene $scene max]] $worst]
  }
  return $found
}

source [file dirname [info script]]/open_ports.tcl

set in_odb $::env(ECO_IN_ODB)
set out_odb $::env(ECO_OUT_ODB)
set stem [file rootname $out_odb]
set root [file normalize [setting ECO_ROOT [pwd]]]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set lane_views [setting ECO_LANE_VIEWS $root/build/lane_release]
set hold_margin [setting ECO_HOLD_MARGIN 10]
set setup_margin [setting ECO_SETUP_MARGIN 10]
file mkdir [file dirname $out_odb] $stem.liberty
set started [clock seconds]

# libraries
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as it is
# in shift, so every gated register would go untimed there. The sequential
# views are read from copies with the condition taken off the CLK to GCLK arcs.
suppress_msg 1212 1111
set kit $platform/lib/NLDM
set corners {slow {SS WC ss} typical {TT TC tt} fast {FF BC ff}}
set condition {when : "(ENA) + (!ENA * SE)";}
set libraries {}
dict for {corner names} $corners {
  lassign $names kit_corner lane_corner sensor_corner
  set files {}
  foreach vt {LVT RVT} {
    lappend files \
      $kit/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $kit/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
      $kit/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $kit/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    set sequential $kit/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    set channel [open $sequential]
    set text [read $channel]
    close $channel
    set length [string length $text]
    set text [string map [list $condition ""] $text]
    if {[string length $text] == $length} {
      error "hold_eco: no clock gate condition in $sequential"
    }
    set copy $stem.liberty/[file tail $sequential]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend files $copy
  }
  lappend files $lane_views/fbc_lane_${lane_corner}.lib $root/views/fbc_sensor_${sensor_corner}.lib
  foreach file $files {
    read_liberty $file
  }
  dict set libraries $corner $files
}

read_db $in_odb
set block [ord::get_db_block]
set open [open_ports $block]
if {[llength $open]} {
  error "hold_eco: port nets of $in_odb miss their pins: [lmap net $open {$net getName}]"
}
foreach pattern [setting DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}] {
  set cells [get_lib_cells -quiet $pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

# parasitics
set spef_files {}
foreach {corner variable} {slow ECO_SPEF_SLOW typical ECO_SPEF_TYPICAL fast ECO_SPEF_FAST} {
  set file [setting $variable ""]
  if {$file ne ""} {
    dict set spef_files $corner $file
  }
}
set from_spef [expr {[dict size $spef_files] == [dict size $corners]}]
if {$from_spef} {
  dict for {corner file} $spef_files {
    read_spef -name $corner $file
  }
} else {
  puts "hold_eco: no SPEF for every corner, so wires are estimated from global routing"
}

# modes and corners
set modes [list func $root/flow/top/fbc_encoder.sdc scan_shift $root/flow/top/fbc_encoder_scan.sdc]
foreach {mode sdc} $modes {
  set_mode $mode
}
foreach {mode sdc} $modes {
  foreach corner [dict keys $corners] {
    set spef [expr {$from_spef ? [list -spef $corner] : {}}]
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] {*}$spef
  }
}

# routing layers as in the flow
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M7] 0.25
set_routing_layers -signal [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M7] \
  -clock [setting MIN_CLK_ROUTING_LAYER M4]-[setting MAX_ROUTING_LAYER M7]
source $platform/setRC.tcl
if {!$from_spef} {
  global_route
  estimate_parasitics -global_routing
}

# constraints, as sign-off reads them
# set_mode does not switch back to a mode that exists, so each SDC is sourced
# with one of its own scenes current. The SDC helper refuses a second input
# delay with a reference pin on a port, which is right within one mode but not
# across two, so its record is cleared between them.
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  set ::env(SIGNOFF_MODE) $mode
  sta::set_cmd_scene ${mode}_slow
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  source $sdc
  set_propagated_clock [all_clocks]
}
set before [worst_slacks $stem.hold_before.rpt]
puts "hold_eco: worst hold and setup before repair (ps) $before"

# The stage repairs only a database that misses hold somewhere. Otherwise
# the routed database passes through unchanged, since any repair would
# reroute hundreds of nets to add margin that sign-off does not ask for.
set missed 0
dict for {scene slacks} $before {
  if {[lindex $slacks 0] < 0} {
    set missed 1
  }
}
if {!$missed} {
  write_db $out_odb
  write_def $stem.def
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $stem.v
  set report [open $stem.rpt w]
  puts $report "input              $in_odb"
  puts $report "parasitics         [expr {$from_spef ? {SPEF for each corner} : {estimated from global routing}}]"
  puts $report "repair             none: no scene misses hold, so the database passes through unchanged"
  puts $report "cells added        0"
  puts $report "nets rerouted      0"
  puts $report ""
  puts $report [format "%-12s %-8s %10s %10s  %s" mode corner "hold (ps)" "setup (ps)" "worst hold endpoint"]
  foreach {mode sdc} $modes {
    foreach corner [dict keys $corners] {
      lassign [dict get $before ${mode}_$corner] hold_before setup_before endpoint
      puts $report [format "%-12s %-8s %10s %10s  %s" $mode $corner $hold_before $setup_before $endpoint]
    }
  }
  close $report
  set channel [open $stem.rpt]
  puts [read $channel]
  close $channel
  exit 0
}

# fill out of the way
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr fill_masters [$master getName]
  }
}
remove_fillers
global_route -start_incremental

# hold repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# cells that repair added or resized
set changed {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    dict set changed $name $inst
    dict incr added $master
  } elseif {[dict get $masters $name] ne $master} {
    dict set changed $name $inst
  }
}
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
set resized_count [expr {[dict size $changed] - $added_count}]
set removed_count [expr {[dict size $masters] + $added_count - [llength [$block getInsts]]}]
puts "hold_eco: $added_count cells added, $resized_count resized, $removed_count removed"

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute every net on a changed cell
set rerouted {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set rerouted [$net getName] $net
  }
}

# The old routes reach the pins of a new cell's neighbours across the sites
# that the new cell now takes, and the router holds old routes fixed through
# its first iterations. On run 006 that left about 400 M1 and M2 spacing
# markers after two iterations, some three for each new cell, so the nets of
# every cell within ECO_NEIGHBOUR_UM of a changed cell in its row are routed
# again as well. Clock nets stay as they are: on run 012 their reroute
# gave 434 of 452 markers, against the rails on M2, and moved the tree.
set reach [ord::microns_to_dbu [setting ECO_NEIGHBOUR_UM 0.5]]
set spans {}
dict for {name inst} $changed {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  if {![dict exists $spans [$box yMin]]} continue
  foreach span [dict get $spans [$box yMin]] {
    if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set rerouted [$net getName] $net
      }
      break
    }
  }
}
puts "hold_eco: [dict size $rerouted] nets routed again, with those of $neighbours neighbouring cells"
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# detailed route
# On a routed block, detailed_route can stop with DRT-1231 at a pin of a net
# that was never touched. Such nets lose their wires too and the route is run
# again.
# From its fourth iteration the router may rip up every net of a routing
# window, not only the nets that lost their wires, and it routes a port net
# again without reaching its pin, which is off the routing grid (DRT-0421).
# On run 023 that left clk and pclk open at their pins. A port net that misses
# its pin loses its wire and is routed again from scratch.
set route_started [clock seconds]
set attempt 1
while {1} {
  set log $stem.route_$attempt.log
  set route [list detailed_route -output_drc $stem.route_drc.rpt -verbose 1]
  if {![catch {tee -file $log $route} message]} {
    set open [open_ports $block]
    if {![llength $open]} {
      break
    }
    if {$attempt >= 3} {
      error "hold_eco: port nets still miss their pins after attempt $attempt: [lmap net $open {$net getName}]"
    }
    foreach net $open {
      puts "hold_eco: [$net getName] misses its port pin, so it is routed again"
      dict set rerouted [$net getName] $net
      odb::dbWire_destroy [$net getWire]
    }
    incr attempt
    continue
  }
  set channel [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 4} {
    error "hold_eco: detailed_route failed on attempt $attempt: $message"
  }

  # Run 031 stopped with DRT-1231 on three attempts, at pins of registers
  # that no new cell stood near. After two such attempts every signal net
  # but the clocks loses its wires and keeps its guides, and is routed again.
  if {$attempt >= 2} {
    puts "hold_eco: DRT-1231 again on attempt $attempt, so every signal net is routed again"
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        dict set rerouted [$net getName] $net
        odb::dbWire_destroy $wire
      }
    }
    incr attempt
    continue
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "hold_eco: $pin has no access point, [$net getName] is routed again"
    dict set rerouted [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr attempt
}
set route_minutes [format %.1f [expr {([clock seconds] - $route_started) / 60.0}]]
set markers 0
if {[file exists $stem.route_drc.rpt]} {
  set channel [open $stem.route_drc.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
set antenna_nets [check_antennas -report_file $stem.antenna.rpt]

# fill back
# The flow's fill is placed again with the masters that it had, since each
# threshold voltage needs fill of its own implant.
filler_placement [setting FILL_CELLS [dict keys $fill_masters]]
check_placement -verbose
global_connect

# extracted parasitics for the figures after the route
# The technology LEF has no via resistance, so the cuts get the platform's.
# Without a SPEF the scenes have no parasitics of their own to replace, so
# the wires are estimated again instead.
set extract [expr {$from_spef && [setting ECO_EXTRACT 1]}]
if {$extract} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  tee -file $stem.extract.log [list extract_parasitics -ext_model_file [setting RCX_RULES $platform/rcx_patterns.rules]]

  # A net whose wire does not start at a pin loses most of its wire in the
  # extraction (RCX-0114), so any warning of the extraction stops the stage.
  set channel [open $stem.extract.log]
  set text [read $channel]
  close $channel
  if {![regexp {RCX-0045\] Extract \d+ nets} $text]} {
    error "hold_eco: no end of extraction in $stem.extract.log"
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) RCX-\d+\].*$} $text]
  if {[llength $warnings]} {
    error "hold_eco: the extraction after the route warned, so its parasitics are not used\n[join $warnings \n]"
  }
  write_spef $stem.spef
  foreach corner [dict keys $corners] {
    read_spef -name $corner $stem.spef
  }
} else {
  estimate_parasitics -global_routing
}
set after [worst_slacks $stem.hold_after.rpt]

# results
write_db $out_odb
write_def $stem.def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $stem.v

set report [open $stem.rpt w]
puts $report "input              $in_odb"
puts $report "parasitics before  [expr {$from_spef ? {SPEF for each corner} : {estimated from global routing}}]"
puts $report "parasitics after   [expr {$extract ? {extracted after the route} : {estimated from global routing}}]"
puts $report "hold margin        $hold_margin ps"
puts $report "setup margin       $setup_margin ps"
puts $report "cells added        $added_count ([join [lmap {master count} $added {string cat "$count $master"}] {, }])"
puts $report "cells resized      $resized_count"
puts $report "cells removed      $removed_count"
puts $report "nets rerouted      [dict size $rerouted]"
puts $report "route attempts     $attempt"
puts $report "detailed route     $route_minutes min"
puts $report "drc markers        $markers"
puts $report "antenna nets       $antenna_nets"
puts $report "total              [format %.1f [expr {([clock seconds] - $started) / 60.0}]] min"
puts $report ""
puts $report [format "%-12s %-8s %10s %10s %10s %10s  %s" mode corner "hold (ps)" after "setup (ps)" after "worst hold endpoint after"]
foreach {mode sdc} $modes {
  foreach corner [dict keys $corners] {
    lassign [dict get $before ${mode}_$corner] hold_before setup_before
    lassign [dict get $after ${mode}_$corner] hold_after setup_after endpoint
    puts $report [format "%-12s %-8s %10s %10s %10s %10s  %s" $mode $corner $hold_before $hold_after $setup_before $setup_after $endpoint]
  }
}
close $report
set channel [open $stem.rpt]
puts [read $channel]
close $channel
