# Die and core from the engine size
source $::env(TOP_FLOW_DIR)/column.tcl

set column [column_layout]
set ::env(DIE_AREA) [column_area_um [dict get $column die]]
set ::env(CORE_AREA) [column_area_um [dict get $column core]]
puts "Column: die $::env(DIE_AREA), core $::env(CORE_AREA),\
  channel [expr { [dict get $column channel] / 1000.0 }] um"
