# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The clock nets are routed on M4 to M7 (see
# pre_global_route.tcl), so their estimate takes M5, which lies between the strips' trees on M4 and
# M5 and the trunk's hops over the engines on M7.
set_wire_rc -clock -layer M5
