# kit, lane and sensor views of one corner, read into the session
# sets corner_libraries and lane_corner

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set kit $platform_dir/lib/NLDM
set corner $::env(HANDOFF_CORNER)
set corner_names {SS {WC ss} TT {TC tt} FF {BC ff}}
if {![dict exists $corner_names $corner]} {
  error "corner_libraries: HANDOFF_CORNER is $corner, not one of [dict keys $corner_names]"
}
lassign [dict get $corner_names $corner] lane_corner sensor_corner

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the
# sequential views are read from copies with the condition taken off the CLK
# to GCLK arcs, as the hold ECO does.
suppress_msg 1212 1111
set patched_dir $::env(HANDOFF_WORK)/liberty
file mkdir $patched_dir
set condition {when : "(ENA) + (!ENA * SE)";}
set corner_libraries {}
foreach vt {RVT LVT} {
  lappend corner_libraries \
    $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  set sequential $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set channel [open $sequential]
  set text [read $channel]
  close $channel
  set length [string length $text]
  set text [string map [list $condition ""] $text]
  if {[string length $text] == $length} {
    error "corner_libraries: no clock gate condition in $sequential"
  }
  set copy $patched_dir/[file tail $sequential]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  lappend corner_libraries $copy
}
# the lane's own session reads the SRAMs but not its own view
if {![info exists ::env(HANDOFF_BLOCK_VIEWS)] || $::env(HANDOFF_BLOCK_VIEWS)} {
  lappend corner_libraries \
    $::env(LANE_RELEASE)/fbc_lane_${lane_corner}.lib \
    $::env(HANDOFF_ROOT)/views/fbc_sensor_${sensor_corner}.lib
}
lappend corner_libraries $kit/fakeram7_128x64.lib $kit/fakeram7_256x32.lib
foreach library $corner_libraries {
  if {![file exists $library]} {
    error "corner_libraries: $library not found"
  }
  read_liberty $library
}
