set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# placement grid of the asap7sc7p5t site
set site_width 0.054
set row_height 0.27

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc size_of {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

# West column, the tile SRAM in the south-west corner next to the intake.
# Mirroring turns the pins east, into the transform and the packer. The
# macros stand four rows apart, because each one's lowest pin (rd_out[0])
# lies 48 nm above its bottom edge, closer than the M4 spacing to the
# obstruction of a macro abutted below it (run 005).
set tile_sram [macros_of fakeram7_128x64 u_front.*]
set coefficient_banks [macros_of fakeram7_128x64 g_coef_bank*]
lassign [size_of fakeram7_128x64] width height
set macro_gap [expr {4 * $row_height}]
set y $core_bottom
foreach name [concat $tile_sram $coefficient_banks] {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  set y [expr {$y + $height + $macro_gap}]
}

# Slope banks at the north-east corner beside the allocator, pins west. Bank 0
# leaves a channel for bank 1's pins.
lassign [macros_of fakeram7_256x32 g_slope_bank*] slope_bank_0 slope_bank_1
lassign [size_of fakeram7_256x32] width height
set slope_channel 10.8
set y [snap [expr {$core_top - $height}] $core_bottom $row_height]
set x [snap [expr {$core_right - $width}] $core_left $site_width]
place_macro -macro_name $slope_bank_1 -location [list $x $y] -orientation R0
set x [snap [expr {$x - $slope_channel - $width}] $core_left $site_width]
place_macro -macro_name $slope_bank_0 -location [list $x $y] -orientation R0
