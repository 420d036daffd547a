# Top pins, lined up with the engines' window pins
source $::env(TOP_FLOW_DIR)/column.tcl

set column [column_layout]
set engine [[ord::get_db] findMaster ofec_engine]
lassign [dict get $column core] core_x0 core_y0 core_x1 core_y1
set engine_height [dict get $column engine_height]
lassign [lindex [dict get $column origins] 0] first_x first_y
lassign [lindex [dict get $column origins] 5] last_x last_y

proc engine_pin_x { master origin_x name } {
  set box [[$master findMTerm $name] getBBox]
  return [expr { $origin_x + ([$box xMin] + [$box xMax]) / 2 }]
}

# Each pin takes the free track nearest to where it is wanted.
proc track_layer { layer } {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if { [$tech_layer getDirection] == "VERTICAL" } {
    set tracks [lrange [$grid getGridX] 0 1]
  } else {
    set tracks [lrange [$grid getGridY] 0 1]
  }
  return [list $tech_layer [lindex $tracks 0] [expr { [lindex $tracks 1] - [lindex $tracks 0] }]]
}

# Hooks run inside a procedure, so the shared state is kept in globals.
set ::pin_tracks [dict create]
set ::pin_die_top [expr { [lindex [dict get $column die] 3] / 1000.0 }]
proc put_pin { edge layer name wanted } {
  lassign [track_layer $layer] tech_layer offset pitch
  set index [expr { round(double($wanted - $offset) / $pitch) }]
  set step 0
  while { [dict exists $::pin_tracks $edge,[expr { $index + $step }]] } {
    set step [expr { $step > 0 ? -$step : 1 - $step }]
  }
  incr index $step
  dict set ::pin_tracks $edge,$index 1
  set position [expr { ($offset + $index * $pitch) / 1000.0 }]
  set width [expr { [$tech_layer getWidth] / 1000.0 }]
  switch $edge {
    bottom { place_pin -pin_name $name -layer $layer -location [list $position 0.25] \
               -pin_size [list $width 0.5] -force_to_die_boundary }
    top    { place_pin -pin_name $name -layer $layer -location [list $position [expr { $::pin_die_top - 0.25 }]] \
               -pin_size [list $width 0.5] -force_to_die_boundary }
    left   { place_pin -pin_name $name -layer $layer -location [list 0.25 $position] \
               -pin_size [list 0.5 $width] -force_to_die_boundary }
  }
}

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Demapper, bottom edge
# Lane l of dm_llr spreads over the span of lane l of engine 0's input word.
for { set lane 0 } { $lane < 16 } { incr lane } {
  set low [engine_pin_x $engine $first_x "win_in_data\[[expr { 4 * $lane }]\]"]
  set high [engine_pin_x $engine $first_x "win_in_data\[[expr { 4 * $lane + 3 }]\]"]
  for { set bit 0 } { $bit < 6 } { incr bit } {
    put_pin bottom M5 "dm_llr\[[expr { 6 * $lane + $bit }]\]" [expr { $low + ($high - $low) * $bit / 5 }]
  }
}
put_pin bottom M5 dm_valid [engine_pin_x $engine $first_x win_in_valid]
put_pin bottom M5 dm_ready [engine_pin_x $engine $first_x win_in_valid]
put_pin bottom M5 dm_sob [engine_pin_x $engine $first_x win_in_sob]

# Clock and reset, bottom edge of the left margin
set margin_middle [expr { $core_x0 + [dict get $column left] / 2 }]
put_pin bottom M5 core_clk $margin_middle
put_pin bottom M5 core_rst_n [expr { $margin_middle + 2000 }]

# Framer, top edge
# Each hard decision sits over the sign bit of its lane in engine 5's output word.
for { set lane 0 } { $lane < 16 } { incr lane } {
  put_pin top M5 "fr_bits\[$lane\]" [engine_pin_x $engine $last_x "win_out_data\[[expr { 4 * $lane + 3 }]\]"]
}
for { set bit 0 } { $bit < 17 } { incr bit } {
  put_pin top M5 "fr_count\[$bit\]" [engine_pin_x $engine $last_x "win_out_count\[$bit\]"]
}
put_pin top M5 fr_count_valid [engine_pin_x $engine $last_x "win_out_count\[0\]"]
put_pin top M5 fr_valid [engine_pin_x $engine $last_x win_out_valid]
put_pin top M5 fr_sob [engine_pin_x $engine $last_x win_out_sob]

# Ring in, TAP and scan in, lower left edge
set lower [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] \
  tck trst_n tms tdi tdo test_mode scan_en [bus scan_in 16]]
set span [expr { $first_y + $engine_height / 2 - $core_y0 }]
set count [llength $lower]
for { set i 0 } { $i < $count } { incr i } {
  put_pin left M4 [lindex $lower $i] [expr { $core_y0 + $span * ($i + 0.5) / $count }]
}

# Ring out and scan out, upper left edge
set upper [concat ring_out_valid [bus ring_out_data 8] [bus scan_out 16]]
set span [expr { $core_y1 - $last_y - $engine_height / 2 }]
set count [llength $upper]
for { set i 0 } { $i < $count } { incr i } {
  put_pin left M4 [lindex $upper $i] [expr { $core_y1 - $span * ($i + 0.5) / $count }]
}
