# Port nets whose wire touches none of their port's pin boxes. The router
# writes no terminal into a wire, so the pins are compared with its segments
# and via points, each widened by half its layer's width.
proc open_ports {block} {
  set tech [ord::get_db_tech]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pins {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last {}
    set reached 0
    while {!$reached} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set last {}
        continue
      }
      if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $top ? $bottom : $top}]
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } else {
        continue
      }
      if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set from [expr {[llength $last] ? $last : $point}]
        set last $point
        set layers [list $layer]
      } else {
        set from $last
        set point $last
        set layers [list $bottom $top]
      }
      if {![llength $point]} continue
      lassign $from x1 y1
      lassign $point x2 y2
      foreach name $layers {
        if {![dict exists $pins $name]} continue
        set half [expr {[[$tech findLayer $name] getWidth] / 2}]
        foreach box [dict get $pins $name] {
          lassign $box xl yl xh yh
          if {min($x1, $x2) - $half <= $xh && max($x1, $x2) + $half >= $xl
              && min($y1, $y2) - $half <= $yh && max($y1, $y2) + $half >= $yl} {
            set reached 1
          }
        }
      }
    }
    if {!$reached} {
      lappend found $net
    }
  }
  return $found
}
