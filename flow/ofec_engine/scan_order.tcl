# Scan chains ordered within clock leaves, once the tree is built

# Hold repair put 2,849 buffers (281 um2, half of all hold buffers) on shift hops in run e11,
# because the chains were stitched by place before the tree existed and a hop between two leaves
# sees their skew and its own OCV. Each chain keeps its flops and its ends, and is walked again
# with a change of clock net counted as a detour of SCAN_LEAF_PENALTY um.

proc scan_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# The scan input pin fed by a net, directly or through buffers
proc next_scan_pin {net} {
    set pending [list $net]
    for {set depth 0} {$depth < 64 && [llength $pending]} {incr depth} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_lockup_* [$inst getName]]} { return $iterm }
            if {[scan_buffer $inst]} { lappend pending [[$inst findITerm Y] getNet] }
        }
    }
    return ""
}

proc clock_net_name {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc chain_length {flops} {
    set total 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        incr total [distance [inst_point [lindex $flops [expr {$index - 1}]]] [inst_point [lindex $flops $index]]]
    }
    return $total
}

proc leaf_changes {flops} {
    set changes 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[clock_net_name [lindex $flops $index]] ne [clock_net_name [lindex $flops [expr {$index - 1}]]]} {
            incr changes
        }
    }
    return $changes
}

set scan_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::scan_leaf_penalty [expr {round($::env(SCAN_LEAF_PENALTY) * $scan_dbu)}]
set scan_block [ord::get_db_block]
set totals [dict create before_changes 0 after_changes 0 before_length 0 after_length 0]
for {set chain 0} {$chain < 16} {incr chain} {

    # Chain as stitched
    set port_net [$scan_block findNet "scan_in\[$chain\]"]
    set pin [next_scan_pin $port_net]
    set flops {}
    while {$pin ne "" && [[$pin getMTerm] getName] eq "SI"} {
        set inst [$pin getInst]
        lappend flops $inst
        set pin [next_scan_pin [[$inst findITerm QN] getNet]]
    }
    if {$pin eq "" || ![string match scan_lockup_* [[$pin getInst] getName]]} {
        error "scan chain $chain does not end on its lockup latch after [llength $flops] flops"
    }
    set lockup_pin $pin
    set first_net [[[lindex $flops 0] findITerm SI] getNet]

    # Walk from the chain's first flop, each step to the nearest flop counted with a penalty for a
    # change of clock net; the last flop stays last, so that the chain still ends beside its latch.
    set last [lindex $flops end]
    set left [lrange $flops 1 end-1]
    set points [dict create]
    foreach inst $flops { dict set points $inst [inst_point $inst] }
    set order [list [lindex $flops 0]]
    set current [lindex $flops 0]
    while {[llength $left]} {
        set here [dict get $points $current]
        set net [clock_net_name $current]
        set best 0
        set best_cost ""
        for {set index 0} {$index < [llength $left]} {incr index} {
            set candidate [lindex $left $index]
            set cost [distance $here [dict get $points $candidate]]
            if {[clock_net_name $candidate] ne $net} { set cost [expr {$cost + $::scan_leaf_penalty}] }
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        set current [lindex $left $best]
        lappend order $current
        set left [lreplace $left $best $best]
    }
    lappend order $last

    # 2-opt with both ends kept, on the same cost
    set count [llength $order]
    set xs [lmap inst $order { lindex [dict get $points $inst] 0 }]
    set ys [lmap inst $order { lindex [dict get $points $inst] 1 }]
    set nets [lmap inst $order { clock_net_name $inst }]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $count - 2} {incr i} {
            set h [expr {$i - 1}]
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set k [expr {$j + 1}]
                set old_cost [expr {abs([lindex $xs $h] - [lindex $xs $i]) + abs([lindex $ys $h] - [lindex $ys $i])
                    + abs([lindex $xs $j] - [lindex $xs $k]) + abs([lindex $ys $j] - [lindex $ys $k])
                    + $::scan_leaf_penalty * (([lindex $nets $h] ne [lindex $nets $i]) + ([lindex $nets $j] ne [lindex $nets $k]))}]
                set new_cost [expr {abs([lindex $xs $h] - [lindex $xs $j]) + abs([lindex $ys $h] - [lindex $ys $j])
                    + abs([lindex $xs $i] - [lindex $xs $k]) + abs([lindex $ys $i] - [lindex $ys $k])
                    + $::scan_leaf_penalty * (([lindex $nets $h] ne [lindex $nets $j]) + ([lindex $nets $i] ne [lindex $nets $k]))}]
                if {$new_cost < $old_cost} {
                    set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
                    set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
                    set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
                    set nets [lreplace $nets $i $j {*}[lreverse [lrange $nets $i $j]]]
                    set improved 1
                }
            }
        }
    }

    # Stitch again: each SI onto the QN net of the flop before it
    set stale {}
    set previous $first_net
    foreach inst $order {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $previous} {
            $si disconnect
            $si connect $previous
            lappend stale $old
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set old [$lockup_pin getNet]
    if {$old ne $previous} {
        $lockup_pin disconnect
        $lockup_pin connect $previous
        lappend stale $old
    }

    # Buffers left driving nothing
    foreach net $stale {
        while {$net ne "NULL"} {
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$loads > 0 || $driver eq "" || ![scan_buffer $driver] || [llength [$net getBTerms]]} break
            set upstream [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $upstream
        }
    }

    set before_changes [leaf_changes $flops]
    set after_changes [leaf_changes $order]
    set before_length [chain_length $flops]
    set after_length [chain_length $order]
    dict incr totals before_changes $before_changes
    dict incr totals after_changes $after_changes
    dict incr totals before_length $before_length
    dict incr totals after_length $after_length
    puts [format "Scan chain %2d: %d flops, clock net changes %d to %d, length %.0f to %.0f um" $chain [llength $order] \
        $before_changes $after_changes [expr {double($before_length) / $scan_dbu}] [expr {double($after_length) / $scan_dbu}]]
}
puts [format "Scan chains within clock leaves: clock net changes %d to %d, length %.0f to %.0f um" \
    [dict get $totals before_changes] [dict get $totals after_changes] \
    [expr {double([dict get $totals before_length]) / $scan_dbu}] [expr {double([dict get $totals after_length]) / $scan_dbu}]]
