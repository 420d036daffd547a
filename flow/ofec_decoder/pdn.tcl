# Top power grid, M1 to M9

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strips, margin and channels
# M5 and M6 stop at the engines. M7 crosses them and lands on their M6 pins,
# and M8 and M9 carry the bump current down the column.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Sign-off draws each engine's current at the middle of each of its M6 supply pins. With M7 every
# 10.8 um the strap at that point took 55 of engine 0's 80 mA (VDD drop 3.54% in route-t3). At half
# that pitch, and with no strap of either net at the engines' middle, the current splits over the
# straps on either side. M8 and M9 carry no signals, so their straps are 1.8 um wide at a 6 um pitch,
# and a bump covers four straps of its net. Engines alone at their sign-off power, a floorplan
# trial read 1.58% VDD and 0.98% VSS, against 1.86% and 3.42% with the route-t3 grid.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.65
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0

# Default via arrays on V6 and V8 break the deck's cut spacing, hence the pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Engines
# The grid stops one row short of the rows' halo above and below an engine. With the full halo the
# M5 straps ended 72 nm short of the rail on the halo's edge, so the outer rail of each strip and
# channel had no via to M5 and was fed only from the left margin, 365 um away (a bottom strip row
# read 50% VSS drop in route-t3).
set grid_halo_y [expr { $::env(MACRO_ROWS_HALO_Y) - 0.27 }]
define_pdn_grid -name engine -macro -cells ofec_engine -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $grid_halo_y $::env(MACRO_ROWS_HALO_X) $grid_halo_y]
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
