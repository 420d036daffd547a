# Pins, then scan flops

source $::env(OFEC_FLOW)/ofec_engine/pins.tcl
source $::env(OFEC_FLOW)/common/scan_swap.tcl
