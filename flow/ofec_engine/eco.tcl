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
# With ECO_LEAF_TAP (a buffer cell), a port leaf takes its input instead through a chain of such
# buffers from the nearest clock net under the same gate whose driver is a large buffer and runs
# early enough; the chain's length is the one whose timed registers, with the changed nets
# estimated, lie nearest ECO_LEAF_TARGET ps from the register mean. eco-e15d moved e15's leaf 37
# by an estimate of 2 ps a micron, and its registers came out 85 ps early.
proc leaf_registers_mean {leaf} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -quiet -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] -filter "direction==input"] {
        if {![dict exists $::register_pins [get_full_name $pin]]} continue
        set sum [expr {$sum + [late_arrival $pin]}]
        incr count
    }
    if {$count == 0} { error "leaf [$leaf getName] clocks no register" }
    return [expr {$sum / $count}]
}
proc estimate_nets {nets} {
    foreach net $nets {
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net ne ""} { est::estimate_parasitic_net $sta_net }
    }
}
set ::register_pins [dict create]
foreach entry $registers {
    dict set ::register_pins [get_full_name [lindex $entry 0]] 1
}
set tap_buffers {}
set tap_moves 0
proc tap_leaf {leaf_name offset} {
    global clock_nets dbu mean
    set block [ord::get_db_block]
    set leaf [$block findInst $leaf_name]
    set input [$leaf findITerm A]
    set input_net [$input getNet]
    set output_net [[$leaf findITerm Y] getNet]
    set needed [expr {[late_arrival [get_pins $leaf_name/A]] - $offset}]
    set gate [net_gate $input_net]
    lassign [$leaf getLocation] x y
    set master [[ord::get_db] findMaster $::env(ECO_LEAF_TAP)]
    if {$master eq "NULL"} { error "no cell $::env(ECO_LEAF_TAP)" }
    set best ""
    set best_gap Inf
    foreach candidate $clock_nets {
        lassign $candidate net driver driver_x driver_y driver_arrival
        if {$net eq $input_net || $net eq $output_net || $driver eq $leaf} continue
        if {[$net getNonDefaultRule] ne "NULL"} continue
        # A large buffer's net, not one of the banks' own clock chains, which time the banks
        set driver_master [[$driver getMaster] getName]
        if {![string match BUFx12* $driver_master] && ![string match BUFx16* $driver_master] &&
            ![string match BUFx24* $driver_master]} continue
        if {[string match clock_bank_* [$driver getName]]} continue
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        if {$distance > $::env(ECO_LEAF_REACH)} continue
        set gap [expr {$needed - $driver_arrival}]
        if {$gap < 10.0 || $gap > $::env(ECO_LEAF_TAP_GAP) || $gap >= $best_gap} continue
        if {[net_gate $net] ne $gate} continue
        set best $candidate
        set best_gap $gap
    }
    if {$best eq ""} {
        puts [format "ECO: leaf %s finds no tap within %s um" $leaf_name $::env(ECO_LEAF_REACH)]
        return none
    }
    lassign $best tap_net tap_driver tap_x tap_y tap_arrival
    puts [format "ECO: leaf %s taps %s (driver %s at %.1f ps, %.1f ps before the input it needs)" $leaf_name \
        [$tap_net getName] [$tap_driver getName] $tap_arrival $best_gap]
    $input disconnect
    set old_loads 0
    foreach iterm [$input_net getITerms] {
        if {[$iterm isInputSignal]} { incr old_loads }
    }
    set old_driver [clock_driver $input_net]
    set changed [list $tap_net $input_net]
    set chain {}
    set previous $tap_net
    set target $::env(ECO_LEAF_TARGET)
    set best_count -1
    set best_miss Inf
    set misses {}
    for {set count 0} {$count <= 8} {incr count} {
        if {$count > 0} {
            set buffer [odb::dbInst_create $block $master eco_tap_${leaf_name}_$count]
            set net [odb::dbNet_create $block eco_tap_${leaf_name}_net_$count]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $net
            lappend chain $buffer
            lappend changed $net
            set previous $net
            set i 0
            foreach buffer $chain {
                incr i
                $buffer setLocation [expr {$tap_x + ($x - $tap_x) * $i / ($count + 1)}] [expr {$tap_y + ($y - $tap_y) * $i / ($count + 1)}]
                $buffer setPlacementStatus PLACED
            }
        }
        $input disconnect
        $input connect $previous
        estimate_nets $changed
        set arrival [leaf_registers_mean $leaf]
        set miss [expr {abs($arrival - $mean - $target)}]
        lappend misses [format "%d: %+.1f" $count [expr {$arrival - $mean}]]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best_count $count
        }
        if {$arrival - $mean > $target + 30.0} break
    }
    puts "ECO: leaf $leaf_name, registers against the mean with n buffers, [join $misses {, }]"
    # Back to the best length
    while {[llength $chain] > $best_count} {
        set buffer [lindex $chain end]
        set net [[$buffer findITerm Y] getNet]
        set chain [lrange $chain 0 end-1]
        set previous [expr {[llength $chain] > 0 ? [[[lindex $chain end] findITerm Y] getNet] : $tap_net}]
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $input connect $previous
    }
    set i 0
    foreach buffer $chain {
        incr i
        $buffer setLocation [expr {$tap_x + ($x - $tap_x) * $i / ($best_count + 1)}] [expr {$tap_y + ($y - $tap_y) * $i / ($best_count + 1)}]
    }
    if {$old_loads == 0 && $old_driver ne "" && [string match BUF* [[$old_driver getMaster] getName]]} {
        puts "ECO: [$old_driver getName] drives nothing now and is removed"
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $input_net
    }
    estimate_nets [lmap buffer $chain { [$buffer findITerm Y] getNet }]
    estimate_nets [list $tap_net]
    puts [format "ECO: leaf %s on %d buffers from %s, registers %+.1f ps from the mean" $leaf_name $best_count \
        [$tap_net getName] [expr {[leaf_registers_mean $leaf] - $mean}]]
    return $chain
}
# With ECO_PORT_HOLD_REMOVE=1, the hold buffers ahead of the D pins of a tapped leaf's registers go,
# since they were sized for the late clock, and hold repair below sizes them again.
proc port_hold_buffers {leaf} {
    set block [ord::get_db_block]
    set found {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getInst] findITerm D]
        if {$pin eq "NULL"} continue
        for {set depth 0} {$depth < 12} {incr depth} {
            set net [$pin getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {![string match BUF* $master] && ![string match HB* $master]} break
            if {[string match hold* [$driver getName]]} { lappend found [$driver getName] }
            set pin [$driver findITerm A]
        }
    }
    return $found
}
set removed_hold {}
dict for {leaf_name values} $leaf_registers {
    set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {$leaf_mean - $mean}]
    if {!$port_leaves_only && abs($offset) <= $::env(ECO_LEAF_BAND)} continue
    if {$port_leaves_only && [info exists ::env(ECO_LEAF_TAP)] && $::env(ECO_LEAF_TAP) ne ""} {
        set chain [tap_leaf $leaf_name $offset]
        if {$chain eq "none"} continue
        lappend tap_buffers {*}$chain
        incr tap_moves
        if {[info exists ::env(ECO_PORT_HOLD_REMOVE)] && $::env(ECO_PORT_HOLD_REMOVE)} {
            lappend removed_hold {*}[port_hold_buffers [$block findInst $leaf_name]]
        }
        continue
    }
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
# The hold buffers found above go in one call: remove_buffers with no names strips every buffer.
if {[llength $removed_hold] > 0} {
    foreach name $removed_hold {
        if {[$block findInst $name] eq "NULL"} { error "hold buffer $name is not in the database" }
    }
    # By hand in the database: remove_buffers stopped with GRT-0703 under the incremental global
    # route, as setup repair's buffer removal had. The loads go to the buffer's input net.
    foreach name $removed_hold {
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        if {[llength [$output_net getBTerms]] > 0} { error "hold buffer $name drives a port" }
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
    }
    puts "ECO: [llength $removed_hold] hold buffers ahead of the tapped leaves' registers removed"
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
    # With ECO_MACRO_CLOCK_SLEW, the banks' clock pins are judged too, against that limit; e15's
    # sign-off read collar 6's bank clock at 79.7 ps at TT.
    set limit $::env(ECO_CLOCK_SLEW)
    if {[[[$iterm getInst] getMaster] isBlock]} {
        if {![info exists ::env(ECO_MACRO_CLOCK_SLEW)] || $::env(ECO_MACRO_CLOCK_SLEW) eq ""} continue
        set limit $::env(ECO_MACRO_CLOCK_SLEW)
    }
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$slew eq "INF" || $fall eq "INF"} continue
    set slew [expr {max($slew, $fall)}]
    if {$slew <= $limit} continue
    set driver [clock_driver [$iterm getNet]]
    if {$driver eq ""} continue
    if {[dict exists $slow_leaves [$driver getName]] && [lindex [dict get $slow_leaves [$driver getName]] 0] >= $slew} continue
    dict set slow_leaves [$driver getName] [list $slew $limit]
}
# The worst slew at a driver's clock sinks, read again after a resize (the wires keep their
# parasitics)
proc sink_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction==input"] {
        foreach value [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
            if {$value ne "INF" && $value > $worst} { set worst $value }
        }
    }
    return $worst
}
proc far_cluster {loads x y} {
    if {[llength $loads] < 2} { return {} }
    set best -1
    foreach a $loads {
        foreach b $loads {
            set d [expr {abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3])}]
            if {$d > $best} {
                set best $d
                set centres [list [lrange $a 2 3] [lrange $b 2 3]]
            }
        }
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [list {} {}]
        foreach load $loads {
            set distances {}
            foreach centre $centres {
                lappend distances [expr {abs([lindex $load 2] - [lindex $centre 0]) + abs([lindex $load 3] - [lindex $centre 1])}]
            }
            set group [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
            lset groups $group [concat [lindex $groups $group] [list $load]]
        }
        set moved {}
        foreach group $groups {
            if {[llength $group] == 0} { return {} }
            set sum_x 0.0
            set sum_y 0.0
            foreach load $group {
                set sum_x [expr {$sum_x + [lindex $load 2]}]
                set sum_y [expr {$sum_y + [lindex $load 3]}]
            }
            lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    set far 0
    set distances {}
    foreach centre $centres {
        lappend distances [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    }
    if {[lindex $distances 1] > [lindex $distances 0]} { set far 1 }
    return [lindex $groups $far]
}
set moved_cells {}
set clock_split 0
set resize_steps [expr {[info exists ::env(ECO_CLOCK_RESIZE_STEPS)] ? $::env(ECO_CLOCK_RESIZE_STEPS) : 1}]
dict for {name reading} $slow_leaves {
    lassign $reading slew limit
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $clock_sizes $master]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
        # Up to ECO_CLOCK_RESIZE_STEPS sizes, until the sinks read under the limit
        set steps 0
        set now $slew
        while {$steps < $resize_steps && $size < [llength $clock_sizes] - 1 && $now > $limit} {
            incr size
            incr steps
            replace_cell $name [lindex $clock_sizes $size]
            set now [sink_slew $inst]
        }
        puts [format "ECO: clock leaf %s %s to %s, %.1f ps at its sinks, now %.1f ps" $name $master [lindex $clock_sizes $size] $slew $now]
        # A bank's pin buffer that still slews over the limit moves along its row to stand over the
        # bank's clock pin: in eco-e15f collar 6's pin buffer stood 14 um from the pin, and its wire
        # slewed 71.5 ps at TT with a BUFx12f.
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$now > $limit && [llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            set pin_box [[lindex $loads 0] getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set box [$inst getBBox]
            set site [[[lindex [$block getRows] 0] getSite] getWidth]
            set origin_x [expr {(($pin_x - [$box getDX] / 2) / $site) * $site}]
            lassign [$inst getLocation] old_x old_y
            $inst setLocation $origin_x $old_y
            lappend moved_cells $inst
            puts [format "ECO: bank pin buffer %s moved from x = %.2f to %.2f, over its bank's clock pin" $name \
                [expr {double($old_x) / $dbu}] [expr {double($origin_x) / $dbu}]]
        }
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
    if {[info exists ::env(ECO_SPLIT_CLUSTERS)] && $::env(ECO_SPLIT_CLUSTERS)} {
        # The sinks fall in two groups by place (two-means from the two sinks farthest apart), and
        # the clone takes the group whose centre lies farther from the leaf. eco-e15f gave the
        # clone the farther half by distance: clkbuf_leaf_27's far sinks lay 53 um apart on either
        # side, the clone stood between them, and its sinks slewed 119 ps at TT.
        set half [far_cluster $loads $x $y]
    } else {
        set half [lrange [lsort -integer -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    }
    if {[llength $half] == 0} continue
    set half [lmap load $half { lindex $load 0 }]
    # A second pass on an ECO's result finds the first pass's clones under these names
    while {[$block findInst clock_eco_$clock_split] ne "NULL"} { incr clock_split }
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
# With ECO_IR_VOLTAGE (sign-off's node voltage tables, Instance,Terminal,Layer,X,Y,Voltage), a
# clock driver on a node whose static drop reaches ECO_IR_LEVEL mV moves beside a strap as well.
# e15's worst VSS drop, 4.63 mV against 4.2, lay at the end of a rail cut by bank 9's edge,
# 4 um from the last strap, under the clock buffer delaybuf_0_core_clk.
set hot_drivers [dict create]
if {[info exists ::env(ECO_IR_VOLTAGE)] && $::env(ECO_IR_VOLTAGE) ne ""} {
    foreach table $::env(ECO_IR_VOLTAGE) {
        if {![file readable $table]} { error "no voltage table $table" }
        set stream [open $table]
        gets $stream header
        if {[lindex [split $header ,] end] ne "Voltage"} { error "unexpected header in $table: $header" }
        while {[gets $stream line] >= 0} {
            set fields [split $line ,]
            if {[llength $fields] != 6} { error "unparsed line in $table: $line" }
            set voltage [lindex $fields 5]
            set drop [expr {1000.0 * ($voltage < 0.35 ? $voltage : 0.7 - $voltage)}]
            if {$drop >= $::env(ECO_IR_LEVEL)} { dict set hot_drivers [lindex $fields 0] $drop }
        }
        close $stream
    }
}
# A strap over a bank feeds no rail beside it, and a rail that a bank cuts is fed from one side
# only: spots within a micron of a bank's outline are left out (delaybuf_0_core_clk, 0.9 um left
# of bank 9, first went to the strap over the bank's edge).
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $dbu}] [$box yMin] [expr {[$box xMax] + $dbu}] [$box yMax]]
    }
}
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# A spot is near a bank, or within a micron of the end of its row (the rails of e15's rows stop
# 2 um short of the banks, and the strap beyond a rail's end feeds nothing)
proc near_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        if {$y < $y0 || $y > $y1 || $x < $x0 || $x > $x1} continue
        return [expr {$x < $x0 + $dbu || $x > $x1 - $dbu}]
    }
    return 1
}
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
    if {!$crowded && [dict exists $hot_drivers $name]} {
        puts [format "ECO: clock driver %s sits on a %.2f mV node" $name [dict get $hot_drivers $name]]
        set crowded 1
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
                if {[near_macro [expr {$new_x - $width / 2}] $new_y] || [near_macro [expr {$new_x + $width / 2}] $new_y]} continue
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
# With ECO_SLEW_RESIZE=1, a buffer whose load pins still read over the slew limit less
# ECO_SLEW_MARGIN percent on the routed parasitics takes the next larger size until they read
# under it: in eco-e15f repair_design counted e15's two long nets behind BUFx2 cells (527 ps at
# _45676_/B) as repaired without a change, and routing left them as they were.
proc slew_resize {} {
    set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set limit [expr {320.0 * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
    set drivers [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {$slew eq "INF" || $fall eq "INF" || max($slew, $fall) <= $limit} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [expr {max($slew, $fall)}] }
        }
    }
    set block [ord::get_db_block]
    dict for {name slew} $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set base [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
        set vt [regsub {^.*_ASAP7_75t_} $master {}]
        set size [lsearch -exact $sizes ${base}_ASAP7_75t_L]
        if {$size < 0} {
            puts [format "ECO: %s (%s) drives %.1f ps of slew and is no buffer to size" $name $master $slew]
            continue
        }
        set now $slew
        set net [[$inst findITerm Y] getNet]
        while {$now > $limit && $size < [llength $sizes] - 1} {
            incr size
            replace_cell $name [regsub {_L$} [lindex $sizes $size] "_$vt"]
            set now 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                foreach value [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
                    if {$value ne "INF" && $value > $now} { set now $value }
                }
            }
        }
        puts [format "ECO: slew driver %s %s to %s, %.1f ps at its loads, now %.1f ps" $name $master [[$inst getMaster] getName] $slew $now]
        if {$now <= $limit} continue
        # Still over: the wire itself slews (e15's place4830 drives 40 fF over 45 um), so a
        # buffer at the far group of loads takes them (the groups as for a clock split).
        set loads {}
        lassign [$inst getLocation] x y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lassign [pin_location $pin] load_x load_y
            lappend loads [list $iterm [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y]
        }
        set far [far_cluster $loads $x $y]
        if {[llength $far] == 0} continue
        set index 0
        while {[$block findInst eco_slew_$index] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] eco_slew_$index]
        set buffer_net [odb::dbNet_create $block eco_slew_${index}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        set sum_x 0
        set sum_y 0
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $buffer_net
            set sum_x [expr {$sum_x + [lindex $load 2]}]
            set sum_y [expr {$sum_y + [lindex $load 3]}]
        }
        $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
        $buffer setPlacementStatus PLACED
        estimate_nets [list $net $buffer_net]
        puts [format "ECO: slew buffer eco_slew_%d takes %d far loads of %s" $index [llength $far] $name]
    }
}
if {[info exists ::env(ECO_SLEW_RESIZE)] && $::env(ECO_SLEW_RESIZE)} {
    slew_resize
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
# With ECO_HOLD_SETUP_MARGIN, hold repair keeps that setup margin on the paths that it delays
# (eco-e15j: a second hold buffer on win_in_data[33], with no setup margin kept, left -8.2 ps at SS).
if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
} else {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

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
puts "ECO edits: $added cells added, $resized resized, $moved moved, $port_moves port registers on other nets, $leaf_moves leaves on other nets, $tap_moves leaves on taps, [llength $removed_hold] hold buffers removed"

# Every signal wire is routed again from the kept global route, with the changed nets routed
# anew. Detailed routing of the changed nets alone among reloaded wires stopped (zero-length
# segments, then a crash in its connectivity check), and a new global route of every net (the ECO
# of route-e9) laid wires that the repair had not judged.
# With ECO_ROUTE=changed, only the nets that the edits changed lose their wires, and every other
# wire stays as sign-off read it ('signoff help closing': 40 hold buffers so routed clean in 15
# minutes on a routed block).
set route_all [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ne "changed"}]
set rerouted [expr {$route_all ? [$block getNets] : [changed_nets $block $masters $locations $net_pins]}]
# With ECO_ROUTE=signal, every signal wire is routed again but the clock nets that the edits did
# not change keep theirs: in eco-e15f and eco-e15h the new clock wires moved leaves' arrivals, and
# hold missed by up to 18.5 ps at endpoints that the repair had met. Routing only the changed nets
# among every kept wire (eco-e15c, eco-e15e, and a hold-only second pass on eco-e15h) stalled.
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "signal"} {
    set changed_clock [dict create]
    foreach net [changed_nets $block $masters $locations $net_pins] { dict set changed_clock [$net getName] 1 }
    set kept 0
    set nets {}
    foreach net $rerouted {
        if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_clock [$net getName]]} {
            incr kept
            continue
        }
        lappend nets $net
    }
    set rerouted $nets
    puts "ECO routing: $kept unchanged clock nets keep their wires"
}
# With ECO_ROUTE_HALO (um), the signal nets of every cell beside an added, resized or moved one
# (within the halo along its row and in the rows above and below) lose their wires too: routing
# only the changed nets among kept wires stalled at 2,112 violations in eco-e15c, most of them
# M1 and M2 spacing faults around new cells. Clock nets keep theirs unless they changed.
if {!$route_all && [info exists ::env(ECO_ROUTE_HALO)] && $::env(ECO_ROUTE_HALO) > 0} {
    set halo [expr {round($::env(ECO_ROUTE_HALO) * $dbu)}]
    set bin [expr {5 * $dbu}]
    set bins [dict create]
    set edited {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
            dict lappend bins "$column,[$box yMin]" $inst
        }
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [$master getName] ||
            [dict get $locations $name] ne [$inst getLocation]} {
            lappend edited $inst
        }
    }
    set seen [dict create]
    foreach net $rerouted { dict set seen [$net getName] 1 }
    set neighbours 0
    foreach inst $edited {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        foreach row_y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
            for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
                if {![dict exists $bins "$column,$row_y"]} continue
                foreach other [dict get $bins "$column,$row_y"] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                        if {[dict exists $seen [$net getName]]} continue
                        dict set seen [$net getName] 1
                        lappend rerouted $net
                        incr neighbours
                    }
                }
            }
        }
    }
    puts "ECO routing: [llength $edited] edited cells, $neighbours nets of their neighbours added"
}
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
