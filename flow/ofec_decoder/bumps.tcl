# Bump array over the column, written out as feed points on the M9 straps

set block [ord::get_db_block]

# Every M6 supply segment of every engine must lie under an M7 strap of its net: the routing copy
# of the engine's view states the segments at the strap phases that top.mk gives (engine_lef.py).
set m7 [[ord::get_db_tech] findLayer M7]
set m7_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] == $m7 && ![$box isVia] } {
        dict lappend m7_straps $net_name [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set segments 0
set missed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "ofec_engine" } continue
  if { [$inst getOrient] ne "R0" } {
    utl::error FLW 731 "[$inst getName] is placed [$inst getOrient]; the segment check reads engines at R0 only"
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    set net_name [$mterm getName]
    if { $net_name ni {VDD VSS} } continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [[$geometry getTechLayer] getName] ne "M6" } continue
        set x_min [expr { $origin_x + [$geometry xMin] }]
        set x_max [expr { $origin_x + [$geometry xMax] }]
        incr segments
        set covered 0
        foreach strap [dict get $m7_straps $net_name] {
          lassign $strap x0 x1
          if { $x0 >= $x_min && $x1 <= $x_max } { set covered 1; break }
        }
        if { !$covered } { lappend missed "[$inst getName] $net_name $x_min [expr { $origin_y + [$geometry yMin] }]" }
      }
    }
  }
}
if { [llength $missed] > 0 } {
  utl::error FLW 730 "[llength $missed] of $segments engine M6 supply segments lie under no M7 strap of their net, first [lindex $missed 0]: check the strap phases of engine_lef.py"
}
puts "Engine supply segments: $segments, each under an M7 strap of its net"
set pitch [expr { round($::env(BUMP_PITCH) * 1000) }]
set pad [expr { round($::env(BUMP_PAD) * 1000) }]
set core [$block getCoreArea]

# One array, centred on the core, with VDD and VSS alternating in both directions.
set columns [expr { ([$core dx] - $pad) / $pitch + 1 }]
set rows [expr { ([$core dy] - $pad) / $pitch + 1 }]
set center_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set center_y [expr { ([$core yMin] + [$core yMax]) / 2 }]

# M9 straps by net
set layer [[ord::get_db_tech] findLayer M9]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] == $layer && ![$box isVia] } {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set report [open $::env(REPORTS_DIR)/bumps.rpt w]
puts $report "bump  net  x_um      y_um      straps  points"
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set net_name [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
    set x [expr { $center_x + round(($column - ($columns - 1) / 2.0) * $pitch) }]
    set y [expr { $center_y + round(($row - ($rows - 1) / 2.0) * $pitch) }]
    set pad_x0 [expr { $x - $pad / 2 }]
    set pad_x1 [expr { $x + $pad / 2 }]
    set under 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      set strap_x [expr { ($x0 + $x1) / 2 }]
      if { $strap_x < $pad_x0 || $strap_x > $pad_x1 } {
        continue
      }
      incr under
      foreach offset [list [expr { -$pad / 3 }] 0 [expr { $pad / 3 }]] {
        set point_y [expr { $y + $offset }]
        if { $point_y >= $y0 && $point_y <= $y1 } {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} \
            [expr { $strap_x / 1000.0 }] [expr { $point_y / 1000.0 }]]
        }
      }
    }
    if { $under == 0 } {
      utl::error FLW 705 "Bump at [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] has no $net_name strap under it."
    }
    dict incr bumps $net_name
    puts $report [format "%-5s %-4s %-9.3f %-9.3f %-7d %d" "$column,$row" $net_name \
      [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $under [expr { 3 * $under }]]
  }
}
close $report

set fragment [open $::env(RESULTS_DIR)/bumps.toml w]
puts $fragment "# Bump feed points of ofec_decoder on the M9 straps under each pad, written by bumps.tcl"
puts $fragment "\[power\]"
foreach net_name {VDD VSS} {
  puts $fragment "sources.$net_name = \["
  puts $fragment "  [join [dict get $points $net_name] ",\n  "],"
  puts $fragment "\]"
}
close $fragment
puts "Bumps: $columns x $rows at [expr { $pitch / 1000.0 }] um,\
  [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS,\
  [llength [dict get $points VDD]] and [llength [dict get $points VSS]] feed points"
