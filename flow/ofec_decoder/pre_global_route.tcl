# Clock nets on M4 to M7

# The strips' trees would otherwise take M2 and M3, whose resistance is two to four times that of
# the layers that the trunk and the clock estimates assume.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# M7 kept off the engines' M6 obstruction edges
# The floorplan's M6 obstruction over each engine starts 0.2 um inside its left edge and ends 0.2 um
# inside its right edge (engines.tcl). route-t7's router put an M7 to M6 via on the M7 track 0.224 um
# inside engine 0's left edge, whose M6 pad overlapped the obstruction by 51 nm: sign-off read a
# short there (net4402), which neither the flow's router nor the ECO's reported or cleared. An M7
# obstruction over the M7 tracks whose vias would land on or beside each such edge (0.15 to
# 0.32 um inside it, the engine's full height) leaves the router no such via; the next free track
# outside the band lands its M6 pad 0.077 um clear of the M6 obstruction. It is made after the grid,
# so no strap is cut, and only once, since the ECO stage sources this file again on a routed database.
proc ofec_engine_edge_bands {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set dbu [$block getDbUnitsPerMicron]
  set band_near [expr {round(0.15 * $dbu)}]
  set band_far [expr {round(0.32 * $dbu)}]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $m7 } {
      lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set bands 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "ofec_engine" } continue
    set box [$inst getBBox]
    foreach band [list \
        [list [expr {[$box xMin] + $band_near}] [$box yMin] [expr {[$box xMin] + $band_far}] [$box yMax]] \
        [list [expr {[$box xMax] - $band_far}] [$box yMin] [expr {[$box xMax] - $band_near}] [$box yMax]]] {
      if { [lsearch -exact $existing $band] < 0 } {
        odb::dbObstruction_create $block $m7 {*}$band
        incr bands
      }
    }
  }
  puts "M7 edge bands added: $bands"
}
ofec_engine_edge_bands
