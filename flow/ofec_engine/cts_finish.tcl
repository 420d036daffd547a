# Clock tree finish: banks onto the built tree, branches balanced, then port budgets and repair

# This runs in a session of its own after the tree step, because the estimator stopped with an
# inconsistent parasitics state (EST-0104) at its first call in the tree step's session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(OFEC_FLOW)/ofec_engine/clock_tree.tcl

# Arrivals at the slow corner, with the banks still off the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::free_nets [free_clock_nets $block]

# Gated branches
source $::env(OFEC_FLOW)/ofec_engine/clock_balance.tcl

# Banks
# Each bank's clock arrives ahead of the collar registers around it, which keeps the bank's 50 ps
# input hold without delay cells on its pins. The lead is taken from the free flops' median.
set free_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
    set value [arrival $pin]
    if {$value ne ""} { lappend free_arrivals $value }
}
set bank_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==fakeram_256x64"] -filter "lib_pin_name==clk"] {
    dict set bank_pins [sta::sta_to_db_pin $pin] $pin
}
# A buffer beside the chosen net's driver takes the wire to the bank, so the bank's pin and wire
# never load the tree above the collars.
set bank_lead 60.0
set bank_buffer BUFx12f_ASAP7_75t_L
set bank_buffer_delay 20.0
set bank_arrival [expr {[median $free_arrivals] - $bank_lead - $bank_buffer_delay}]
set bank_drivers {}
set bank_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} { lappend bank_clock_pins $pin }
}
foreach pin $bank_clock_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [nearest_arrival $x $y $bank_arrival] net miss
    connect_pin [get_nets [$net getName]] [dict get $bank_pins $pin]
    lappend bank_drivers [list $pin [clock_driver $net]]
    puts [format "Bank %s clocked from %s through a buffer, %.1f ps from the bank target" \
        [[$pin getInst] getName] [$net getName] $miss]
}

estimate_parasitics -placement
set bank_index 0
foreach entry $bank_drivers {
    lassign $entry pin driver
    lassign [$driver getLocation] driver_x driver_y
    insert_buffer -buffer_cell $bank_buffer -load_pins [dict get $bank_pins $pin] \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
        -buffer_name clock_bank_$bank_index -net_name clock_bank_net_$bank_index
    [$pin getNet] setSigType CLOCK
    incr bank_index
}

# Port budgets from the built tree
set ::clock_tree_built 1
source $::env(OFEC_ROOT)/constraints/ofec_engine.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Setup and hold repair at both corners
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
