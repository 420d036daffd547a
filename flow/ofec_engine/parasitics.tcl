# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree routes on M4 to M6 (M5 has 19).
# The stock figure overstates insertion delay and sets the tree builder's buffer spacing too short.
set_wire_rc -clock -layer M5
