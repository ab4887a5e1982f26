# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SENSOR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# No core strap runs over the sensor or its halo. M1 to M5 are blocked there
# already, and M6 to M9 are blocked while the core grid is built.
set block [ord::get_db_block]
set sensor [[$block findInst u_sensor] getBBox]
set halo [ord::microns_to_dbu $::env(TOP_SENSOR_HALO)]
set hole {}
foreach layer {M6 M7 M8 M9} {
  lappend hole [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {[$sensor xMin] - $halo}] [expr {[$sensor yMin] - $halo}] \
    [expr {[$sensor xMax] + $halo}] [expr {[$sensor yMax] + $halo}]]
}

# M7 over the lane centres
# Sign-off feeds a hardened block's supply pin at the middle of each pin
# shape, so a lane's whole current enters its M6 pins on the lane's centre
# line. The M7 pitch is stretched from 21.6 um so that a VDD and VSS strap
# pair runs over that line in both lane columns.
set core [$block getCoreArea]
set lane [[$block findInst u_lane_0] getBBox]
set left_centre [expr {([$lane xMin] + [$lane xMax]) / 2.0}]
set lane [[$block findInst u_lane_2] getBBox]
set right_centre [expr {([$lane xMin] + [$lane xMax]) / 2.0}]
set span [expr {$right_centre - $left_centre}]
set m7_pitch [expr {round($span / round($span / [ord::microns_to_dbu 21.6]))}]
set m7_pair [ord::microns_to_dbu [expr {0.544 + 0.096 + 0.544}]]
set m7_offset [expr {round($left_centre - $m7_pair / 2.0 - [$core xMin]) % $m7_pitch}]

# M5 at the spine's edges
# The spine's rails are fed only from the M5 straps, since the lanes' own
# grid stops at their halo. With the straps counted from the core's edge the
# nearest pair stood 9.4 um inside the spine's rows, and run 015 dropped
# 2.3% on VDD at clock buffers beside u_lane_1, at the far end of those
# rails. The pattern starts at the first row beside the lanes instead, so
# that a pair runs along both ends of the spine's rows.
set lane [[$block findInst u_lane_0] getBBox]
set spine_rows [expr {[$lane xMax] + [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$lane xMax] && [$box xMin] < $spine_rows + [ord::microns_to_dbu 1]} {
    set spine_rows [$box xMin]
  }
}
set m5_pitch [ord::microns_to_dbu 10.8]
set m5_offset [expr {($spine_rows + [ord::microns_to_dbu 0.2] - [$core xMin]) % $m5_pitch}]
puts "pdn: M5 pairs from [ord::dbu_to_microns [expr {[$core xMin] + $m5_offset}]] um every 10.8 um, spine rows from [ord::dbu_to_microns $spine_rows] um"

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset [ord::dbu_to_microns $m5_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 \
  -pitch [ord::dbu_to_microns $m7_pitch] -offset [ord::dbu_to_microns $m7_offset]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 10.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 7.2 -offset 3.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes, joined from the core grid's M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells fbc_lane -halo {2 2 2 2}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
foreach obstruction $hole {
  odb::dbObstruction_destroy $obstruction
}

# The sensor grid is built by the flow's own pdngen after this file, on the
# sensor's supply and with its bump on M9.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells fbc_sensor
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.096 -pitch 4.0 -offset 1.0 -nets {VDD_SENSOR VSS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 0.4 -pitch 8.0 -offset 2.0 -nets {VDD_SENSOR VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 0.4 -pitch 8.0 -offset 4.0 -nets {VDD_SENSOR VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
