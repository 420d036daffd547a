# Engine placement and the clock root keep-out
source $::env(TOP_FLOW_DIR)/column.tcl

set block [ord::get_db_block]
set column [column_layout]

# Engine order along the window
set engines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ofec_engine" } {
    lappend engines $inst
  }
}
if { [llength $engines] != 6 } {
  utl::error FLW 702 "Expected six ofec_engine instances, found [llength $engines]."
}

proc window_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

set chain {}
foreach inst $engines {
  set upstream [window_net $inst win_in_valid]
  set first 1
  foreach other $engines {
    if { $other != $inst && [window_net $other win_out_valid] == $upstream } {
      set first 0
    }
  }
  if { $first } {
    lappend chain $inst
  }
}
if { [llength $chain] != 1 } {
  utl::error FLW 703 "Cannot find the first engine of the window chain."
}
while { [llength $chain] < 6 } {
  set downstream [window_net [lindex $chain end] win_out_valid]
  set next ""
  foreach inst $engines {
    if { [window_net $inst win_in_valid] == $downstream } {
      set next $inst
    }
  }
  if { $next == "" } {
    utl::error FLW 704 "Window chain breaks after [[lindex $chain end] getName]."
  }
  lappend chain $next
}

# Same orientation, bottom to top
foreach inst $chain origin [dict get $column origins] {
  $inst setOrient R0
  $inst setOrigin {*}$origin
  $inst setPlacementStatus FIRM
  puts "Engine [$inst getName] at [column_area_um $origin]"
}

# Engines' M6 kept from the top's routing
# The top reads a copy of the engine view without the M6 obstruction, because the global router
# blocks the layer above a macro's highest obstruction and would leave no M7 over the engines. The
# obstruction goes into the floorplan instead, ahead of the grid, so no M6 strap crosses an engine.
# It stops 0.2 um inside the left and right edges: M6 line ends of the top's nets at the engines'
# pins touched it there and stayed 33 violations through ten router passes. The engine's own M6
# starts 1.08 um inside its edges.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_inset [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
foreach inst $chain {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [expr {[$box xMin] + $m6_inset}] [$box yMin] \
    [expr {[$box xMax] - $m6_inset}] [$box yMax]
}

# Clock root keep-out
# The core clock enters at mid-height in the left margin and branches to the
# engines and strips from there. The blockage is soft and whole rows tall, so
# the rows and taps under it stay for the clock tree's root buffers.
lassign [dict get $column core] core_x0 core_y0 core_x1 core_y1
set row_height [dict get $column row_height]
set middle [expr { ($core_y0 + $core_y1) / 2 }]
set half_height [snap_up [column_um COLUMN_CLOCK_ROOT_HALF_HEIGHT] $row_height]
set root_y0 [expr { $core_y0 + (($middle - $core_y0) / $row_height) * $row_height - $half_height }]
set root [list $core_x0 $root_y0 \
  [expr { $core_x0 + [dict get $column left] - [column_um MACRO_ROWS_HALO_X] }] \
  [expr { $root_y0 + 2 * $half_height }]]
set keep_out [odb::dbBlockage_create $block {*}$root]
$keep_out setSoft
puts "Clock root keep-out [column_area_um $root]"
