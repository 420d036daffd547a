# Post-route ECO on the routed engine: clock tree edits, then slew, setup and hold repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
source $::env(OFEC_FLOW)/ofec_engine/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(OFEC_ROOT)/constraints/ofec_engine.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

# Parasitics of the routed wires, at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_base.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Cells before the ECO, to find what it changes
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set moved_cells {}

remove_fillers

# Leaf buffers
# Leaves at the end of long tree wires see input slews up to 220 ps at SS and arrive up to 60 ps
# after the others. A repeater halfway along the wire sharpens the edge and brings them in.
set leaf_slew_limit 120.0
set repeaters 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set leaf [$iterm getInst]
        if {![string match clkbuf_leaf_* [$leaf getName]]} continue
        set pin [get_pins [$leaf getName]/A]
        set slew [get_property $pin slew_max_rise]
        if {$slew <= $leaf_slew_limit} continue
        lassign [$driver getLocation] driver_x driver_y
        lassign [$leaf getLocation] leaf_x leaf_y
        set location [list [expr {($driver_x + $leaf_x) / 2.0 / $dbu}] [expr {($driver_y + $leaf_y) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin -location $location \
            -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters
        set new_net [[$leaf findITerm A] getNet]
        $new_net setSigType CLOCK
        puts [format "ECO: repeater ahead of %s, %.0f ps input slew" [$leaf getName] $slew]
        incr repeaters
    }
}

# Clock slew
# Leaves whose far registers slew over the limit get a buffer among those registers.
set clock_slew_limit 55.0
set clock_split_distance 10.0
set far_sinks [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "INF" || $slew <= $clock_slew_limit} continue
    dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
}
set split 0
dict for {name sinks} $far_sinks {
    set net [$block findNet $name]
    lassign [[clock_driver $net] getLocation] driver_x driver_y
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu < $clock_split_distance} continue
        lappend loads $pin
        incr sum_x $x
        incr sum_y $y
    }
    if {[llength $loads] == 0} continue
    set count [llength $loads]
    set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location $location \
        -buffer_name clock_eco_$split -net_name clock_eco_net_$split
    set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    $new_net setSigType CLOCK
        puts [format "ECO: %s split, %d far sinks on clock_eco_%d at (%.1f, %.1f)" $name $count $split {*}$location]
    incr split
}

# Supply drop at row ends
# Where a row stops at a bank's halo, its rails are fed from one side only, up to 5 um from the
# last M2 to M5 via, and the clock buffers standing there dropped 5.5 mV against 4.2. Clock
# drivers whose rail resistance, counted as a length of rail, exceeds that of a cell midway
# between two straps move next to the nearest strap in their row. Trunk buffers stay, since
# their nets' non-default rules did not fit the global router again.
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getDY] < [$box getDX]} continue
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set straps [lsort -integer -unique $straps]
set feed_limit [expr {1.4 * $dbu}]
foreach inst [$block getInsts] {
    set clock_driver 0
    set trunk 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set clock_driver 1 }
        if {[$net getNonDefaultRule] ne "NULL"} { set trunk 1 }
    }
    if {!$clock_driver || $trunk} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row ""
    foreach candidate [$block getRows] {
        set row_box [$candidate getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= $x && $x <= [$row_box xMax]} {
            set row $candidate
            break
        }
    }
    if {$row eq ""} continue
    set left ""
    set right ""
    foreach strap $straps {
        if {$strap < [$row_box xMin] || $strap > [$row_box xMax]} continue
        if {$strap <= $x} { set left $strap }
        if {$strap > $x && $right eq ""} { set right $strap }
    }
    if {$left ne "" && $right ne ""} {
        set feed [expr {double($x - $left) * ($right - $x) / ($right - $left)}]
    } elseif {$left ne "" || $right ne ""} {
        set feed [expr {abs($x - ($left ne "" ? $left : $right))}]
    } else {
        set feed Inf
    }
    if {$feed <= $feed_limit} continue
    set target [expr {$left ne "" && ($right eq "" || $x - $left < $right - $x) ? $left : $right}]
    if {$target eq ""} continue
    set site [[$row getSite] getWidth]
    set new_x [expr {(($target - [$box getDX] / 2 - [$row_box xMin]) / $site) * $site + [$row_box xMin]}]
    set old_x [$box xMin]
    $inst setLocation $new_x [$box yMin]
    lappend moved_cells $inst
    puts [format "ECO: %s moved from x %.2f to %.2f, next to the strap at %.2f" [$inst getName] \
        [expr {double($old_x) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($target) / $dbu}]]
}

# New clock nets get placement estimates, and every other net keeps its extracted parasitics.
# Without estimates the repeaters' nets count no wire, and hold repair then saw the leaves behind
# them 40 ps early and added 1,400 needless hold buffers.
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef

# Slew, capacitance, setup and hold
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
        $inst in $moved_cells} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed] cells added or resized"

# Every net is routed again. Detailed routing of the changed nets alone stopped on the reloaded wires
# (zero-length segments, then a crash in its connectivity check), and the incremental global router
# lost track of nets whose buffers repair removed (GRT-0703).
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
source $::env(OFEC_FLOW)/ofec_engine/pre_global_route.tcl
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
