# Column geometry of the top, derived from the engine abstract

proc column_um { name } {
  return [expr { round($::env($name) * 1000) }]
}

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

proc snap_up { value grid } {
  return [expr { (($value + $grid - 1) / $grid) * $grid }]
}

# Returns a dict of the column in database units. Every stage calls it,
# so the floorplan, pins, engines and bumps agree on one set of numbers.
proc column_layout { } {
  set engine [[ord::get_db] findMaster ofec_engine]
  if { $engine == "NULL" } {
    utl::error FLW 701 "No ofec_engine abstract is loaded."
  }
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      break
    }
  }
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # The engine's pins lie on its own M4 and M5 tracks, so every engine origin
  # falls on the track pitch as well as on the site and row grid. Off the
  # tracks the router found no access to some of them (DRT-0073).
  set track [column_um COLUMN_PIN_TRACK_PITCH]
  set grid_x [expr { $site_width * $track / [gcd $site_width $track] }]
  set grid_y [expr { $row_height * $track / [gcd $row_height $track] }]

  set edge [snap_up [column_um COLUMN_DIE_EDGE] $row_height]
  set left [expr { [snap_up [expr { $edge + [column_um COLUMN_LEFT_MARGIN] }] $grid_x] - $edge }]
  set bottom [expr { [snap_up [expr { $edge + [column_um COLUMN_BOTTOM_STRIP] }] $grid_y] - $edge }]
  set top [snap_up [column_um COLUMN_TOP_STRIP] $row_height]
  set engine_width [$engine getWidth]
  set engine_height [$engine getHeight]

  # The engine pitch is rounded up to the same grid, and every channel comes
  # out the same width.
  set pitch [snap_up [expr { $engine_height + [column_um COLUMN_CHANNEL] }] $grid_y]
  set channel [expr { $pitch - $engine_height }]

  set core_width [snap_up [expr { $left + $engine_width }] $site_width]
  set core_height [expr { $bottom + 5 * $pitch + $engine_height + $top }]
  set core [list $edge $edge [expr { $edge + $core_width }] [expr { $edge + $core_height }]]
  set die [list 0 0 [expr { $core_width + 2 * $edge }] [expr { $core_height + 2 * $edge }]]

  set origins {}
  for { set k 0 } { $k < 6 } { incr k } {
    lappend origins [list [expr { $edge + $left }] [expr { $edge + $bottom + $k * $pitch }]]
  }

  return [dict create die $die core $core origins $origins \
    engine_width $engine_width engine_height $engine_height \
    channel $channel left $left bottom $bottom top $top \
    site_width $site_width row_height $row_height]
}

proc column_area_um { box } {
  set um {}
  foreach value $box {
    lappend um [format %.3f [expr { $value / 1000.0 }]]
  }
  return $um
}
