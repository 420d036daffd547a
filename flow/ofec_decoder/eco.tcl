# Post-route ECO of the top: slew, setup and hold repair on extracted parasitics, then routing again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
set_thread_count $::env(NUM_CORES)

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_base.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
# The SDC's port budgets count from the registers' mean clock arrival, which it measures as it is
# read, so it follows the routed parasitics. Read before them, eco-t7's first reading of hold was
# -35.8 ps where sign-off read +2.4 ps, and its repair added 117 hold buffers.
source $::env(OFEC_ROOT)/constraints/ofec_decoder.sdc
set_propagated_clock [all_clocks]

puts "ECO start"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Cells and nets before the edits
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
source $::env(OFEC_FLOW)/common/eco_nets.tcl
set net_pins [net_pin_map $block]

# Repairs
# The flow's own repair met its margins at global route, and the last picoseconds come from the
# routed wires: slew first, then setup, then hold. A 15 ps hold margin added 221 buffers to
# route-t5 in a trial, where sign-off's only hold miss was 0.8 ps.
remove_fillers
if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
}
source $::env(OFEC_FLOW)/ofec_decoder/pre_global_route.tcl
global_route -start_incremental

# Clock leaves
source $::env(OFEC_FLOW)/common/clock_clone.tcl
# Sign-off allows 60 ps at the registers' clock pins at TT, and route-t5 had 27 strip pins over it
# while this session, at SS, read one leaf over 70 ps. A leaf whose registers see over
# ECO_CLOCK_SLEW at SS, rise or fall, gets the next larger buffer, or, at the largest, a clone
# beside it on the same input net that takes the farther half of its sinks.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slow_leaves [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$slew eq "INF" || $fall eq "INF"} continue
    set slew [expr {max($slew, $fall)}]
    if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { dict set slow_leaves [[$driver getInst] getName] $slew }
    }
}
set clock_split 0
dict for {name slew} $slow_leaves {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $clock_sizes $master]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
        replace_cell $name [lindex $clock_sizes [expr {$size + 1}]]
        puts [format "ECO: clock leaf %s %s to %s, %.1f ps at its registers" $name $master [lindex $clock_sizes [expr {$size + 1}]] $slew]
        continue
    }
    lassign [$inst getLocation] x y
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"] {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] load_x load_y
        lappend loads [list $pin [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y]
    }
    set half [lrange [lsort -integer -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    if {[llength $half] == 0} continue
    set half [lmap load $half { lindex $load 0 }]
    clone_clock_leaf $name $half clock_eco_$clock_split
    puts [format "ECO: clock leaf %s split, %d of its sinks on its clone clock_eco_%d, %.1f ps at its registers" $name [llength $half] $clock_split $slew]
    incr clock_split
}

# Clock wires
# repair_design leaves clock nets alone and the leaf check reads only the registers' clock pins, so
# a long ring_clk wire between two tree buffers kept 351 ps at wire3236/A through the top's first
# ECO. Any clock pin over the repair margin of the kit's 320 ps limit gets a trunk buffer midway
# between it and its driver.
set clock_wire_slew [expr {320.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100}]
set dbu [$block getDbUnitsPerMicron]
set repeater 0
foreach pin [get_pins -hierarchical -filter "direction==input" *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $clock_wire_slew} continue
    set load [sta::sta_to_db_pin $pin]
    set driver NULL
    foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(TOP_CLOCK_TRUNK_CELL) -load_pins $pin -location [list $x $y] \
        -buffer_name clock_repeater_$repeater -net_name clock_repeater_${repeater}_net
    puts [format "ECO: clock pin %s at %.1f ps, repeater clock_repeater_%d at (%.1f, %.1f)" \
        [get_full_name $pin] $slew $repeater $x $y]
    incr repeater
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

read_edited_parasitics $spef [changed_nets $block $masters $locations $net_pins]
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Surplus hold buffers
# With ECO_HOLD_TRIM (ps), a hold buffer whose path keeps that much hold slack beyond the buffer's
# own delay is taken out, its loads going to its input net, and put back when the estimated net
# leaves less than the margin. The flow's repair at clock tree and global route inserted most of
# eco-t10's 1,321 hold buffers on estimates, and 799 of them had such a surplus in sign-off's scan
# shift mode at FF; the repair below adds buffers again wherever the routed wires need them.
proc min_arrival {pin} {
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
proc hold_surplus {name} {
    set output [get_pins $name/Y]
    if {[catch {set delay [expr {[min_arrival $output] - [min_arrival [get_pins $name/A]]}]}]} { return -1e9 }
    set slack [get_property $output slack_min]
    if {$slack > 1e6 || $delay > 1e6} { return -1e9 }
    return [expr {$slack - $delay}]
}
if {[info exists ::env(ECO_HOLD_TRIM)] && $::env(ECO_HOLD_TRIM) ne ""} {
    set trim_margin $::env(ECO_HOLD_TRIM)
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} continue
        if {[llength [[[$inst findITerm Y] getNet] getBTerms]] > 0} continue
        set surplus [hold_surplus $name]
        if {$surplus >= $trim_margin} { lappend candidates [list $name $surplus] }
    }
    set trimmed 0
    set restored 0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set name [lindex $candidate 0]
        if {[hold_surplus $name] < $trim_margin} continue
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        set output_name [$output_net getName]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbNet_destroy $output_net
        est::estimate_parasitic_net [get_nets [$input_net getName]]
        set worst 1e9
        foreach iterm $loads {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {min($worst, [get_property $pin slack_min])}]
        }
        if {$worst >= $trim_margin} {
            incr trimmed
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set output_net [odb::dbNet_create $block $output_name]
        [$inst findITerm A] connect $input_net
        [$inst findITerm Y] connect $output_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output_net
        }
        est::estimate_parasitic_net [get_nets [$input_net getName]]
        est::estimate_parasitic_net [get_nets $output_name]
        incr restored
    }
    puts "ECO: [llength $candidates] hold buffers with [format %.0f $trim_margin] ps of surplus, $trimmed taken out, $restored put back"
    # The estimator keeps state for the deleted nets, and repair_design then stops on it (EST-0104).
    read_edited_parasitics $spef [changed_nets $block $masters $locations $net_pins]
    report_worst_slack -min
}

# Timing repairs
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
detailed_placement
# Legalization moved some new cells up to 18 um where the rows were full (the engine's first ECO:
# hold buffers at bank 0's read data then slewed over 400 ps once routed). Their nets are judged
# again on placement estimates, and repaired before routing.
read_edited_parasitics $spef [changed_nets $block $masters $locations $net_pins]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Wires of every net whose pins changed, moved or changed master
set touched [changed_nets $block $masters $locations $net_pins]
set added 0
set resized 0
set moved_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[dict get $locations $name] ne [$inst getLocation]} {
        incr moved_cells
    }
}
puts "ECO edits: $added cells added, $resized resized, $moved_cells moved, [llength $touched] nets changed"

# Detailed routing of the changed nets alone, among the kept wires of route-t5, had not finished a
# tenth of its first pass after 20 minutes on 3 threads, where a full pass takes 31 minutes on 8.
# Every signal wire is therefore routed again from the new global route, as in the engine's ECO.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Routing
global_route -end_incremental
set route_args {}
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend route_args $flag $::env($variable) }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_args
set violations [detailed_route_num_drvs]
# eco-t7's routing ended with two spacing faults on M6 between one net and the engine's
# obstruction edge. The nets that the router's report names lose their wires and are routed again,
# at most twice; a fault that remains stops the stage.
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
    set file [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $file]]]
    close $file
    set nets {}
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend nets [$net getName]
    }
    if {[llength $nets] == 0} break
    file copy -force $::env(REPORTS_DIR)/5_eco_drc.rpt $::env(REPORTS_DIR)/5_eco_drc_$round.rpt
    puts "ECO routing: $violations violations, round $round routes again [join $nets {, }]"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_args
    set violations [detailed_route_num_drvs]
}
if {$violations > 0} {
    error "ECO routing left $violations violations"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the closing extraction, which drops the router's patch wires
# (the top's first ECO result lost its minimum-area patches so, and failed sign-off's routing rules).
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

puts "ECO end"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_route_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_route_eco.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
