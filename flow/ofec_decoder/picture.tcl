# Outlines of the top for the layout picture, with the routed clock nets once there are routes

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

proc box_um { box } {
  return [format "%.3f %.3f %.3f %.3f" [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }] \
    [expr { [$box xMax] / 1000.0 }] [expr { [$box yMax] / 1000.0 }]]
}

puts $out "die [box_um [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    puts $out "engine [box_um [$inst getBBox]]"
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    puts $out "tap [box_um [$inst getBBox]]"
  } elseif { ![$master isFiller] } {
    puts $out "cell [box_um [$inst getBBox]]"
  }
}

# Only the clock root keep-out is drawn, not the placer's blockage between the strips.
foreach blockage [$block getBlockages] {
  if { [[$blockage getBBox] getDY] < 100000 } {
    puts $out "keep_out [box_um [$blockage getBBox]]"
  }
}

# Routed clock wires as thin boxes, from each wire's path points
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getWire] == "NULL" } {
    continue
  }
  $decoder begin [$net getWire]
  set last ""
  set points [dict create]
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT } {
      set last ""
    } elseif { $opcode == $odb::dbWireDecoder_JUNCTION } {
      set last [dict get $points [$decoder getJunctionValue]]
    }
    if { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      if { $last != "" } {
        lassign $last x0 y0
        puts $out [format "clock %.3f %.3f %.3f %.3f" [expr { min($x0, $x) / 1000.0 - 0.3 }] \
          [expr { min($y0, $y) / 1000.0 - 0.3 }] [expr { max($x0, $x) / 1000.0 + 0.3 }] [expr { max($y0, $y) / 1000.0 + 0.3 }]]
      }
      set last [list $x $y]
      dict set points [$decoder getJunctionId] $last
    }
  }
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
    puts $out [format "pin %.3f %.3f %.3f %.3f" [expr { $x - 0.6 }] [expr { $y - 0.6 }] [expr { $x + 0.6 }] [expr { $y + 0.6 }]]
  }
}
close $out
