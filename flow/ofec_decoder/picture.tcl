# Outlines of the placed top for the layout picture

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
