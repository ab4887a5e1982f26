proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc worst_slacks {} {
  set found {}
  foreach scene [sta::scenes] {
    dict set found $scene [list [ps [sta::worst_slack_scene $scene min]] [ps [sta::worst_slack_scene $scene max]]]
  }
  return $found
}

proc um {dbu} {
  format %.1f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

source [file dirname [info script]]/open_ports.tcl

set in_odb $::env(ECO_IN_ODB)
set out_odb $::env(ECO_OUT_ODB)
set stem [file rootname $out_odb]
set root [file normalize [setting ECO_ROOT [pwd]]]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set lane_views [setting ECO_LANE_VIEWS $root/build/lane_release]
set buffer_cell [setting PORT_BUFFER_CELL BUFx4_ASAP7_75t_L]
set reach_um [setting PORT_MAX_WIRE_UM 15]
file mkdir [file dirname $out_odb] $stem.liberty
set started [clock seconds]

# libraries
# As in the hold ECO, the sequential views lose the clock gate condition,
# so that the gated registers are timed in shift.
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
      error "port_eco: no clock gate condition in $sequential"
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
  error "port_eco: port nets of $in_odb miss their pins: [lmap net $open {$net getName}]"
}

# modes and corners
set modes [list func $root/flow/top/fbc_encoder.sdc scan_shift $root/flow/top/fbc_encoder_scan.sdc]
foreach {mode sdc} $modes {
  set_mode $mode
}
foreach {mode sdc} $modes {
  foreach corner [dict keys $corners] {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
  }
}

set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M7] 0.25
set_routing_layers -signal [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M7] \
  -clock [setting MIN_CLK_ROUTING_LAYER M4]-[setting MAX_ROUTING_LAYER M7]
source $platform/setRC.tcl

# constraints, as sign-off reads them, each SDC with one of its own scenes
# current (see the hold ECO)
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
# The stage judges its edit on wires estimated from placement, before and
# after, and leaves the extracted figures to sign-off. The estimate from
# global routing gives the clock nets no wire and moved hold by 60 ps.
estimate_parasitics -placement
set before [worst_slacks]
puts "port_eco: worst hold and setup before the edit, estimated (ps) $before"

# ports to mend, as the port measurement of the input database lists them
set channel [open $::env(PORT_MISSES)]
set header [gets $channel]
if {$header ne "port\tedit\tinstance\tmiss"} {
  error "port_eco: $::env(PORT_MISSES) is no list of port misses"
}
set edits {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] port edit instance miss
  dict set edits $port [list $edit $instance $miss]
}
close $channel
if {![dict size $edits]} {
  error "port_eco: no port to mend in $::env(PORT_MISSES)"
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

# The new cell goes to the row point nearest the pin, and legalization then
# finds it a free site. Pins over a lane have no row beneath them.
set dbu [$block getDbUnitsPerMicron]
set row_boxes [lmap row [$block getRows] {$row getBBox}]
proc beside_pin {bterm} {
  global dbu row_boxes
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach row $row_boxes {
    set near_x [expr {min(max($x, [$row xMin]), [$row xMax] - $dbu)}]
    set near_y [$row yMin]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $near_x $near_y]
    }
  }
  lassign $best distance near_x near_y
  return [list [expr {double($near_x) / $dbu}] [expr {double($near_y) / $dbu}] [expr {double($distance) / $dbu}]]
}

# edits
# An input whose pin has no row within reach keeps its first cell, because
# a buffer at the nearest row would miss the target too and only add its
# delay to the path (m_axi_awready lost 39 ps of setup so on an estimate).
# An output gets its buffer there all the same, for its transition.
set changed {}
set added {}
set moved {}
set skipped {}
set rerouted {}
dict for {port entry} $edits {
  lassign $entry edit instance miss
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port_eco: no port $port"
  }
  set net [$bterm getNet]
  lassign [beside_pin $bterm] x y reach
  set location [list $x $y]
  set name [regsub -all {[^A-Za-z0-9_]} $port _]
  if {$edit eq "buffer_input" && $reach > $reach_um} {
    dict set skipped $port [format %.1f $reach]
    continue
  }
  switch $edit {
    move_tie {
      set inst [$block findInst $instance]
      if {$inst eq "NULL" || ![string match TIE* [[$inst getMaster] getName]]} {
        error "port_eco: $port is not driven by the tie cell $instance"
      }
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getInst}] $inst]
      if {[llength $loads]} {
        error "port_eco: the tie cell of $port drives cells too"
      }
      dict set moved $instance [list [$inst getLocation] $port]
      lassign $location x y
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      dict set changed $instance $inst
    }
    buffer_input -
    buffer_output {
      # The port keeps its net. A buffer beside the pin takes the port's side
      # of it, and the cells that were on it move to a new inner net.
      set master [[ord::get_db] findMaster $buffer_cell]
      set inst [odb::dbInst_create $block $master port_buffer_$name]
      set inner [odb::dbNet_create $block port_net_$name]
      if {$inst eq "NULL" || $inner eq "NULL"} {
        error "port_eco: cannot create the buffer or net of $port"
      }
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      if {$edit eq "buffer_input"} {
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
      } else {
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
      }
      lassign $location x y
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      dict set rerouted [$inner getName] $inner
      dict set added port_buffer_$name [list $port $edit]
      dict set changed port_buffer_$name $inst
    }
    default {
      error "port_eco: unknown edit $edit for $port"
    }
  }
  dict set rerouted [$net getName] $net
}
puts "port_eco: [dict size $added] buffers added, [dict size $moved] tie cells moved, inputs left as they were: $skipped"

# legalize the new and moved cells alone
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

# each changed cell's distance from its pin after legalization
set placed_report [open $stem.cells.rpt w]
puts $placed_report [format "%-28s %-12s %-16s %-22s %10s %10s" port edit instance master "x (um)" "y (um)"]
dict for {instance inst} $changed {
  set port [expr {[dict exists $added $instance] ? [lindex [dict get $added $instance] 0] : [lindex [dict get $moved $instance] 1]}]
  set edit [lindex [dict get $edits $port] 0]
  lassign [$inst getLocation] x y
  puts $placed_report [format "%-28s %-12s %-16s %-22s %10s %10s" $port $edit $instance [[$inst getMaster] getName] [um $x] [um $y]]
}
close $placed_report

# The old routes reach the pins of a new cell's neighbours across the sites
# that the new cell now takes, so the nets of every cell within
# ECO_NEIGHBOUR_UM of a changed cell in its row are routed again too, as in
# the hold ECO. Clock nets stay as they are.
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
puts "port_eco: [dict size $rerouted] nets routed again, with those of $neighbours neighbouring cells"
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The pins on the notch's lower edge are reached only through the 1 um strip
# between lane 3 and the die's edge. At the flow's adjustment of 0.25 the
# global route sent six of those nets round lane 3 (440 um, 1.7 ns at SS),
# so the nets routed again get the tracks without the adjustment. Every
# other net keeps its detailed route.
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M7] \
  [setting PORT_ECO_LAYER_ADJUSTMENT 0]
global_route

# timing after the edit, on the same estimate
estimate_parasitics -placement
set global [worst_slacks]
puts "port_eco: worst hold and setup after the edit, estimated (ps) $global"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical_global.rpt
if {[setting PORT_ECO_STOP_AT_GLOBAL 0]} {
  write_db $stem.global.odb
  exit 0
}

# detailed route
# On a routed block, detailed_route can stop with DRT-1231 at a pin of a net
# that was never touched. Such nets lose their wires too and the route is run
# again. The router can also route a port net again without reaching its
# pin, which is off the routing grid (run 024), so a port net that misses
# its pin loses its wire and is routed once more.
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
      error "port_eco: port nets still miss their pins after attempt $attempt: [lmap net $open {$net getName}]"
    }
    foreach net $open {
      puts "port_eco: [$net getName] misses its port pin, so it is routed again"
      dict set rerouted [$net getName] $net
      odb::dbWire_destroy [$net getWire]
    }
    incr attempt
    continue
  }
  set channel [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 3} {
    error "port_eco: detailed_route failed on attempt $attempt: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "port_eco: $pin has no access point, [$net getName] is routed again"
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

# fill back, with the masters that the flow placed
filler_placement [setting FILL_CELLS [dict keys $fill_masters]]
check_placement -verbose
global_connect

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
puts $report "ports listed       [dict size $edits]"
puts $report "buffers added      [dict size $added] ($buffer_cell)"
puts $report "tie cells moved    [dict size $moved]"
puts $report "inputs left        [dict size $skipped] (no row within $reach_um um of the pin: [join [lmap {port reach} $skipped {string cat "$port $reach um"}] {, }])"
puts $report "nets rerouted      [dict size $rerouted], with those of $neighbours neighbouring cells"
puts $report "route attempts     $attempt"
puts $report "detailed route     $route_minutes min"
puts $report "drc markers        $markers"
puts $report "antenna nets       $antenna_nets"
puts $report "total              [format %.1f [expr {([clock seconds] - $started) / 60.0}]] min"
puts $report ""
puts $report "slacks estimated from placement, before and after the edit"
puts $report [format "%-12s %-8s %10s %10s %10s %10s" mode corner "hold (ps)" "after" "setup (ps)" "after"]
foreach {mode sdc} $modes {
  foreach corner [dict keys $corners] {
    lassign [dict get $before ${mode}_$corner] hold_before setup_before
    lassign [dict get $global ${mode}_$corner] hold_global setup_global
    puts $report [format "%-12s %-8s %10s %10s %10s %10s" $mode $corner $hold_before $hold_global $setup_before $setup_global]
  }
}
close $report
set channel [open $stem.rpt]
puts [read $channel]
close $channel
