# Post-route ECO of the engine: clock sinks, clock leaves and supply hot spots, then slew, setup
# and hold repair on the routed parasitics, and routing again from the kept global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
source $::env(OFEC_FLOW)/ofec_engine/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
# With ECO_SPEF_DIR, the ECO times the database as sign-off does: the functional mode of the SDC
# and sign-off's own parasitics of the same layout, SS.spef at the slow corner and FF.spef at the
# fast one. On its own extraction and the flow's mode (scan_en free), eco-e15a read e15 at -30.6 ps
# of setup where sign-off read +9.5 ps. Every mode of e15's sign-off had the same hold misses.
set signoff_spef [expr {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""}]
if {$signoff_spef} {
    set ::env(SIGNOFF_MODE) func
}
set_thread_count $::env(NUM_CORES)

# Parasitics of the routed wires, at both corners
if {$signoff_spef} {
    foreach corner {SS FF} {
        if {![file readable $::env(ECO_SPEF_DIR)/$corner.spef]} {
            error "no sign-off parasitics $::env(ECO_SPEF_DIR)/$corner.spef"
        }
    }
    set spef_slow $::env(ECO_SPEF_DIR)/SS.spef
    set spef_fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef_slow $::env(RESULTS_DIR)/5_route_base.spef
    write_spef $spef_slow
    set spef_fast $spef_slow
}
set spef [list $spef_slow $spef_fast]
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
# The SDC's port budgets count from the registers' mean clock arrival, which it measures as it is
# read: the routed parasitics must be in place by then. Read before them, eco-e15a's budgets
# followed the flow's estimates, and its first reading was 40 ps of setup below sign-off's.
source $::env(OFEC_ROOT)/constraints/ofec_engine.sdc
set_propagated_clock [all_clocks]

puts "ECO start"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -violators

# Scan shift runs at 100 MHz and sign-off times it in modes of its own. The flow's SDC leaves
# scan_en free, so that shift paths get hold repair, and times the scan inputs at the core clock;
# here their setup gets the shift period, and their hold stays at the same edge.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {!$signoff_spef && [llength $scan_inputs] > 0} {
    set_multicycle_path -setup 10 -to $scan_inputs
    set_multicycle_path -hold 9 -to $scan_inputs
}

# Cells and nets before the edits
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
source $::env(OFEC_FLOW)/common/eco_nets.tcl
set net_pins [net_pin_map $block]

remove_fillers
if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
}
source $::env(OFEC_FLOW)/ofec_engine/pre_global_route.tcl
global_route -start_incremental

proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Port registers
# Sign-off holds every register that a port reaches, or that reaches a port, within 50 ps of their
# mean arrival. In e12 one of them (in_data[39]) hung on a leaf 60 um away with 245 ps of slew
# and arrived 124 ps late, while its neighbours 9 um off arrived on time. A port register further
# than ECO_PORT_BAND from the mean moves to the clock net of a port register within
# ECO_PORT_REACH whose arrival lies nearest the mean.
proc is_flop {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isSequential] && ![is_flop $inst]}]
}
# Registers that a data input reaches through logic, at their D pins
set port_flops [dict create]
set queue {}
foreach port [get_ports [all_inputs -no_clocks]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} { lappend queue $net }
}
set seen [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} { dict set port_flops [$inst getName] $inst }
        } elseif {[is_logic $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
}
# Registers that reach a data output through logic
set queue {}
foreach port [get_ports [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} { lappend queue $net }
}
set seen [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    if {[is_flop $driver]} {
        dict set port_flops [$driver getName] $driver
    } elseif {[is_logic $driver]} {
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
}
set core_flops [dict create]
foreach inst [all_registers -clock core_clk -edge_triggered] {
    dict set core_flops [get_full_name $inst] 1
}
set port_pins [dict create]
dict for {name inst} $port_flops {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || ![dict exists $core_flops [get_full_name [get_cells $name]]]} continue
    if {$clock_pin eq ""} continue
    dict set port_pins [get_full_name $clock_pin] $clock_pin
}
# Sign-off judges the port registers against the mean of every register (banks left out) at SS,
# and e15's sign-off read port registers up to 80.6 ps after that mean (in_data[8]); eco-e12a
# measured against the port registers' own mean instead. A port register
# further than ECO_PORT_BAND from the register mean moves to the clock net of a register under the
# same clock gate (or none) within ECO_PORT_REACH um, whose arrival lies nearest that mean: a
# register on a net of another gate would change what the design does.
set port_arrivals [dict create]
dict for {name pin} $port_pins {
    dict set port_arrivals $name [late_arrival $pin]
}
set count [dict size $port_arrivals]
if {$count == 0} {
    error "no port registers found"
}
set ::eco_gates [dict create]
proc net_gate {net} {
    set name [$net getName]
    if {![dict exists $::eco_gates $name]} { dict set ::eco_gates $name [clock_gate $net] }
    return [dict get $::eco_gates $name]
}
set registers {}
set register_sum 0.0
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [late_arrival $pin]
    if {$arrival eq "INF" || $arrival eq "-INF"} continue
    lappend registers [list $pin [$iterm getNet] $arrival {*}[pin_location $pin]]
    set register_sum [expr {$register_sum + $arrival}]
}
if {[llength $registers] == 0} {
    error "no core_clk registers found"
}
set mean [expr {$register_sum / [llength $registers]}]
puts [format "ECO: %d port registers, %d registers, register mean clock arrival %.1f ps at SS" $count \
    [llength $registers] $mean]
set port_moves 0
set port_leaves [dict create]
dict for {name arrival} $port_arrivals {
    if {abs($arrival - $mean) <= $::env(ECO_PORT_BAND)} continue
    set pin [dict get $port_pins $name]
    lassign [pin_location $pin] x y
    set own_net [[sta::sta_to_db_pin $pin] getNet]
    set own_gate [net_gate $own_net]
    set best ""
    set best_error [expr {abs($arrival - $mean)}]
    foreach entry $registers {
        lassign $entry other_pin other_net other_arrival other_x other_y
        if {$other_net eq $own_net} continue
        if {double(abs($other_x - $x) + abs($other_y - $y)) / $dbu > $::env(ECO_PORT_REACH)} continue
        set error [expr {abs($other_arrival - $mean)}]
        if {$error >= $best_error - 10.0} continue
        if {[net_gate $other_net] ne $own_gate} continue
        set best $other_net
        set best_error $error
        set best_arrival $other_arrival
    }
    if {$best eq ""} {
        puts [format "ECO: port register %s at %.1f ps has no better net within %s um" $name $arrival $::env(ECO_PORT_REACH)]
        set port_driver [clock_driver $own_net]
        if {$port_driver ne ""} { dict set port_leaves [$port_driver getName] 1 }
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $best
    puts [format "ECO: port register %s from %s (%.1f ps) to %s (about %.1f ps)" $name [$own_net getName] $arrival \
        [$best getName] $best_arrival]
    incr port_moves
}

# Late and early leaves
# In e15 the eleven registers in_data[0] to in_data[10] hung on one leaf, clkbuf_leaf_37, 82 ps after
# the register mean at SS, with no register within reach on a better net: the leaf sat 28 ps of wire
# beyond a repeater that the tree finish had put 31 ps of wire from its driver. A leaf or split
# buffer whose registers' mean lies over ECO_LEAF_BAND from the register mean takes its input from
# the clock net under the same gate (or none) within ECO_LEAF_REACH um whose driver, with the
# tree finish's wire delay to the leaf, brings its input nearest the arrival that it needs. A
# buffer left without loads goes with its net.
set leaf_moves 0
set leaf_registers [dict create]
foreach entry $registers {
    lassign $entry pin net arrival
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    if {![string match clkbuf_leaf_* [$driver getName]] && ![string match clock_split_* [$driver getName]]} continue
    dict lappend leaf_registers [$driver getName] $arrival
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    set driver_pin [get_pins -quiet [$driver getName]/Y]
    if {$driver_pin eq "" && [string match ICG* [[$driver getMaster] getName]]} {
        set driver_pin [get_pins -quiet [$driver getName]/GCLK]
    }
    if {$driver_pin eq ""} continue
    set value [late_arrival $driver_pin]
    if {$value eq "INF" || $value eq "-INF"} continue
    lappend clock_nets [list $net $driver {*}[$driver getLocation] $value]
}
# A band of 0 turns the step off. The trial eco-e15b moved 26 leaves, 11 of them onto the two
# top nets of one gated tree, and its global route had not finished after 90 minutes, so the
# flow leaves it off.
# With ECO_PORT_LEAVES=1 and the band at 0, only the leaves of port registers that found no better
# net above are moved (e15: clkbuf_leaf_37 with in_data[0] to in_data[10]).
set port_leaves_only [expr {$::env(ECO_LEAF_BAND) <= 0 && [info exists ::env(ECO_PORT_LEAVES)] && $::env(ECO_PORT_LEAVES)}]
if {$port_leaves_only} {
    set leaf_registers [dict filter $leaf_registers script {name values} { dict exists $port_leaves $name }]
} elseif {$::env(ECO_LEAF_BAND) <= 0} {
    set leaf_registers [dict create]
}
dict for {leaf_name values} $leaf_registers {
    set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {$leaf_mean - $mean}]
    if {!$port_leaves_only && abs($offset) <= $::env(ECO_LEAF_BAND)} continue
    set leaf [$block findInst $leaf_name]
    set input [$leaf findITerm A]
    set input_net [$input getNet]
    set output_net [[$leaf findITerm Y] getNet]
    set input_arrival [late_arrival [get_pins $leaf_name/A]]
    set needed [expr {$input_arrival - $offset}]
    set gate [net_gate $input_net]
    lassign [$leaf getLocation] x y
    set best ""
    set best_miss [expr {abs($offset)}]
    foreach candidate $clock_nets {
        lassign $candidate net driver driver_x driver_y driver_arrival
        if {$net eq $input_net || $net eq $output_net || $driver eq $leaf} continue
        # The trunk's nets (non-default rules) keep their loads: eco-e15b hung 11 leaves on the two
        # top nets of one gated tree.
        if {$port_leaves_only && [$net getNonDefaultRule] ne "NULL"} continue
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        if {$distance > $::env(ECO_LEAF_REACH)} continue
        set miss [expr {abs($driver_arrival + $::clock_wire_delay * $distance - $needed)}]
        if {$miss >= $best_miss - 20.0} continue
        if {[net_gate $net] ne $gate} continue
        set best $net
        set best_miss $miss
        set best_distance $distance
    }
    if {$best eq ""} {
        puts [format "ECO: leaf %s, %d registers %+.1f ps from the mean, has no better input net within %s um" \
            $leaf_name [llength $values] $offset $::env(ECO_LEAF_REACH)]
        continue
    }
    $input disconnect
    $input connect $best
    puts [format "ECO: leaf %s, %d registers %+.1f ps from the mean, input from %s to %s (%.1f um, about %.1f ps from the arrival it needs)" \
        $leaf_name [llength $values] $offset [$input_net getName] [$best getName] $best_distance $best_miss]
    incr leaf_moves
    set loads 0
    foreach iterm [$input_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    set old_driver [clock_driver $input_net]
    if {$loads == 0 && $old_driver ne "" && [string match BUF* [[$old_driver getMaster] getName]]} {
        puts "ECO: [$old_driver getName] drives nothing now and is removed"
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $input_net
    }
}

# Clock leaves
# Sign-off allows 60 ps at the registers' clock pins at TT. A leaf whose registers see over
# ECO_CLOCK_SLEW at SS, rise or fall, gets the next larger buffer, or, at the largest, a clone
# beside it on the same input net that takes the farther half of its sinks (as in the top's ECO).
source $::env(OFEC_FLOW)/common/clock_clone.tcl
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
    set driver [clock_driver [$iterm getNet]]
    if {$driver ne ""} { dict set slow_leaves [$driver getName] $slew }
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
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [pin_location $pin] load_x load_y
        lappend loads [list $pin [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y]
    }
    set half [lrange [lsort -integer -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    if {[llength $half] == 0} continue
    set half [lmap load $half { lindex $load 0 }]
    clone_clock_leaf $name $half clock_eco_$clock_split
    puts [format "ECO: clock leaf %s split, %d of its sinks on its clone clock_eco_%d, %.1f ps at its registers" $name [llength $half] $clock_split $slew]
    incr clock_split
}

# Supply hot spots
# In e12 the static drop peaked at 0.667% (VDD) and 0.706% (VSS) against 0.6% where two or three
# clock drivers stood side by side in the rows over a bank's corner, with long-wire repeaters
# around them. A clock driver whose centre lies within ECO_CLOCK_CLUSTER of another's moves to the
# nearest free spot beside a VDD strap of its row or of the rows within two above or below it, at
# least ECO_CLOCK_CLUSTER from every other clock driver and within 8 um (two rows up or down keep
# the cell's orientation). Trunk buffers (nets with non-default rules) stay where they are.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getDY] < [$box getDX]} continue
        if {[[$box getTechLayer] getName] eq "M5"} {
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set straps [lsort -integer -unique $straps]
set drivers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set clock_driver 0
    set trunk 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set clock_driver 1 }
        if {[$net getNonDefaultRule] ne "NULL"} { set trunk 1 }
    }
    if {$clock_driver} { lappend drivers [list $inst $trunk] }
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set cluster_distance [expr {$::env(ECO_CLOCK_CLUSTER) * $dbu}]
set centres [dict create]
foreach entry $drivers {
    dict set centres [[lindex $entry 0] getName] [centre [lindex $entry 0]]
}
set moved_cells {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach entry $drivers {
    lassign $entry inst trunk
    if {$trunk} continue
    set name [$inst getName]
    lassign [dict get $centres $name] x y
    set crowded 0
    dict for {other centre} $centres {
        if {$other eq $name} continue
        lassign $centre other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) < $cluster_distance} { set crowded 1; break }
    }
    if {!$crowded} continue
    set box [$inst getBBox]
    set width [$box getDX]
    set best ""
    set best_cost Inf
    foreach strap $straps {
        if {abs($strap - $x) > 8 * $dbu} continue
        foreach side {-1 1} {
            set new_x [expr {$strap + $side * ($width / 2 + $dbu / 10)}]
            foreach step {-2 0 2} {
                set new_y [expr {$y + $step * $row_height}]
                set free 1
                dict for {other centre} $centres {
                    if {$other eq $name} continue
                    lassign $centre other_x other_y
                    if {abs($other_x - $new_x) + abs($other_y - $new_y) < $cluster_distance} { set free 0; break }
                }
                if {!$free} continue
                set cost [expr {abs($new_x - $x) + abs($new_y - $y)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $new_x $new_y]
                }
            }
        }
    }
    if {$best eq ""} {
        puts "ECO: clock driver $name is crowded and found no free strap spot"
        continue
    }
    lassign $best new_x new_y
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set origin_x [expr {(($new_x - $width / 2) / $site) * $site}]
    set origin_y [expr {[$box yMin] + ($new_y - $y)}]
    $inst setLocation $origin_x $origin_y
    dict set centres $name [centre $inst]
    lappend moved_cells $inst
    puts [format "ECO: clock driver %s moved from (%.2f, %.2f) beside the strap at (%.2f, %.2f)" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
}

# Slew, capacitance, setup and hold on the routed parasitics; every net that the edits changed
# gets a placement estimate, since read_spef would put its routed wire back (the top's ECO
# lesson). Setup repair removes no buffer: the incremental global router lost a net whose buffer
# an earlier trial removed (GRT-0703). Hold repair may not break setup: in eco-e12b it did, with
# -allow_setup_violations, and missed setup by 125.7 ps on the collars' compare registers.
read_edited_parasitics $spef [changed_nets $block $masters $locations $net_pins]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new, resized and moved cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
        $inst in $moved_cells} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
# Legalization moved some new cells up to 18 um where the rows were full (the engine's first ECO:
# hold buffers at bank 0's read data then slewed over 400 ps once routed). Their nets are judged
# again on placement estimates, and repaired before routing.
read_edited_parasitics $spef [changed_nets $block $masters $locations $net_pins]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[dict get $locations $name] ne [$inst getLocation]} {
        incr moved
    }
}
puts "ECO edits: $added cells added, $resized resized, $moved moved, $port_moves port registers on other nets, $leaf_moves leaves on other nets"

# Every signal wire is routed again from the kept global route, with the changed nets routed
# anew. Detailed routing of the changed nets alone among reloaded wires stopped (zero-length
# segments, then a crash in its connectivity check), and a new global route of every net (the ECO
# of route-e9) laid wires that the repair had not judged.
# With ECO_ROUTE=changed, only the nets that the edits changed lose their wires, and every other
# wire stays as sign-off read it ('signoff help closing': 40 hold buffers so routed clean in 15
# minutes on a routed block).
set route_all [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ne "changed"}]
set rerouted [expr {$route_all ? [$block getNets] : [changed_nets $block $masters $locations $net_pins]}]
puts "ECO routing: [llength $rerouted] nets lose their wires"
foreach net $rerouted {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
# The router can stop with DRT-1231 (a pin without an access point) on a net that the edits did not
# touch (eco-e15c: chase.magnitudes.magnitude[96]/SI, 40 minutes in). The nets of the pins that the
# log names lose their wires too, and routing starts again, three times at most.
proc eco_detailed_route {block} {
    for {set round 0} {$round < 4} {incr round} {
        if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
            return
        }
        if {$round == 3 || ![string match *DRT-1231* $message]} { error $message }
        set log [open $::env(LOG_DIR)/5_4_eco.log]
        set pins {}
        foreach line [split [read $log] "\n"] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} { lappend pins $pin }
        }
        close $log
        set nets 0
        foreach pin [lsort -unique $pins] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { error "DRT-1231 names $pin, whose instance is not in the database" }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr nets
            }
        }
        puts "ECO routing: DRT-1231 on [llength [lsort -unique $pins]] pins; $nets of their nets lose their wires, routing again"
    }
}
eco_detailed_route $block
if {[repair_antennas]} {
    eco_detailed_route $block
}
check_antennas
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "ECO routing left $violations violations"
}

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
