# Engine 0 moved by half a strap pitch, so that its supply segments miss the M7 straps

read_db $::env(RESULTS_DIR)/2_floorplan.odb
set engine [[ord::get_db_block] findInst u_engine_0]
lassign [$engine getLocation] x y
$engine setPlacementStatus PLACED
$engine setLocation [expr {$x + 2700}] $y
source $::env(OFEC_FLOW)/ofec_decoder/bumps.tcl
