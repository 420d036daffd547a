# Post-route ECO by threshold-voltage swaps alone, for the engine and the top

# The LVT, RVT and SLVT versions of a cell share their outline and pin shapes, so a swap leaves
# every wire as sign-off extracted it, and the timing read here on sign-off's parasitics is what
# sign-off will read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(ECO_VT_MODE)
set_thread_count $::env(NUM_CORES)

foreach corner {SS FF} {
    if {![file readable $::env(ECO_SPEF_DIR)/$corner.spef]} {
        error "no sign-off parasitics $::env(ECO_SPEF_DIR)/$corner.spef"
    }
}
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

# The port budgets count from the registers' mean clock arrival, so the parasitics come first.
source $::env(OFEC_ROOT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

# Margins in ps, the unit of the flow's libraries
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set max_swaps $::env(ECO_VT_MAX_SWAPS)

puts "ECO start"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Versions of a master from the slowest to the fastest
set vt_order {R L SL}
proc vt_neighbour {master step} {
    global vt_order
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
        return ""
    }
    set index [expr {[lsearch $vt_order $vt] + $step}]
    if {$index < 0 || $index >= [llength $vt_order]} {
        return ""
    }
    set name ${base}_ASAP7_75t_[lindex $vt_order $index]
    if {[$::db findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
        return ""
    }
    return $name
}

# A swap must not move a pin shape: compare the outlines and every pin's boxes.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}
proc same_footprint {from to} {
    set a [$::db findMaster $from]
    set b [$::db findMaster $to]
    return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight] &&
        [pin_shapes $a] eq [pin_shapes $b]}]
}

proc output_slacks {inst} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction==output"] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

# Combinational cells of the data path of the worst path to an endpoint
proc path_cells {endpoint delay} {
    set path [find_timing_paths -path_delay $delay -to [get_pins $endpoint] -group_path_count 1]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [$::db findMaster [get_property [get_lib_cells -of_objects $cell] name]]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] ||
            $name in $cells} {
            continue
        }
        lappend cells $name
    }
    return $cells
}

proc endpoint_slack {endpoint delay} {
    return [get_property [get_pins $endpoint] [expr {$delay eq "min" ? "slack_min" : "slack_max"}]]
}

# One check's repair: for each endpoint under its margin, walk its path and swap toward slower
# cells (hold) or faster ones (setup) while the endpoint gains and the other check keeps its margin.
set swaps {}
proc repair {delay} {
    global setup_margin hold_margin max_swaps swaps
    set margin [expr {$delay eq "min" ? $hold_margin : $setup_margin}]
    set step [expr {$delay eq "min" ? -1 : 1}]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin]
    set endpoints {}
    foreach path $paths {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    puts "ECO: [llength $endpoints] endpoints under the [expr {$delay eq "min" ? "hold" : "setup"}] margin"
    foreach endpoint $endpoints {
        set before [endpoint_slack $endpoint $delay]
        set progress 1
        while {$progress && [endpoint_slack $endpoint $delay] < $margin && [llength $swaps] < $max_swaps} {
            set progress 0
            foreach inst [path_cells $endpoint $delay] {
                set master [get_property [get_lib_cells -of_objects [get_cells $inst]] name]
                set target [vt_neighbour $master $step]
                if {$target eq "" || ![same_footprint $master $target]} {
                    continue
                }
                set slack [endpoint_slack $endpoint $delay]
                lassign [output_slacks $inst] setup hold
                replace_cell $inst $target
                set gain [expr {[endpoint_slack $endpoint $delay] - $slack}]
                lassign [output_slacks $inst] new_setup new_hold
                if {$delay eq "min"} {
                    set kept [expr {$new_setup >= min($setup, $setup_margin)}]
                } else {
                    set kept [expr {$new_hold >= min($hold, $hold_margin)}]
                }
                if {$gain > 0 && $kept} {
                    lappend swaps [list $inst $master $target]
                    puts [format "ECO: %s %s -> %s, %s %+.1f ps" $inst $master $target $endpoint $gain]
                    set progress 1
                    break
                }
                replace_cell $inst $master
            }
        }
        puts [format "ECO: %s %.1f -> %.1f ps" $endpoint $before [endpoint_slack $endpoint $delay]]
    }
}

repair max
repair min
repair max

puts "ECO edits: [llength $swaps] cells swapped to another threshold voltage, no cell added or moved"
if {[llength $swaps] >= $max_swaps} {
    puts "ECO: the swap budget of $max_swaps cells ran out"
}

# Wires, fillers and placement are those of the base database.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

puts "ECO end"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
