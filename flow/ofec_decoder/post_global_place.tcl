# Registers into the strips, then the strips' scan segments

source $::env(TOP_FLOW_DIR)/strips.tcl
source $::env(TOP_FLOW_DIR)/scan.tcl
