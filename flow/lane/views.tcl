# one corner per session, so each view keeps its own clock to output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# the views carry no port driver, so the top times its own drivers once
set ::env(LANE_VIEWS) 1

# After the tree the views carry its insertion delay. Parasitics come first,
# because the port budgets in the SDC count from the propagated arrivals.
regexp {^([0-9])} [file tail $::env(VIEW_ODB)] -> stage
set spef [file rootname $::env(VIEW_ODB)].spef
if {$stage >= 4} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  source $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  source $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fbc_lane_$::env(CORNERS) $::env(VIEW_DIR)/fbc_lane_$::env(CORNERS).lib

if {$::env(CORNERS) == "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fbc_lane.lef
}
