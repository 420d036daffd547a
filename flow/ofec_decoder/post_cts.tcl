# Strips delayed to the engines' insertion, then port budgets and repair

source $::env(TOP_FLOW_DIR)/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_branch_arrivals [branch_arrivals]

# Delay buffers
# A buffer goes in right after the driver of a clock net and takes over the given loads. A buffer
# that does not bring its registers nearer the target is taken out again.
proc insert_clock_delay {net loads name} {
    set block [ord::get_db_block]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_CELL)] $name]
    set delayed [odb::dbNet_create $block ${name}_clock]
    $delayed setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_clock_delay {buffer} {
    set net [[$buffer findITerm A] getNet]
    set delayed [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$delayed getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $delayed
}

# A trial buffer that overshoots is tried in every trim cell, and the best of them, or none, stays.
# measure returns {key mean} pairs, each trial is {key buffer} and before gives each key's miss
# without its trial buffer.
proc settle_clock_delays {trials target measure before} {
    set best [dict create]
    dict for {key buffer} $trials {
        dict set best $key [list none 1e9]
    }
    foreach cell $::env(TOP_CLOCK_TRIM_CELLS) {
        set master [[ord::get_db] findMaster $cell]
        dict for {key buffer} $trials {
            $buffer swapMaster $master
        }
        estimate_parasitics -placement
        set means [{*}$measure]
        dict for {key buffer} $trials {
            set miss [expr {abs($target - [dict get $means $key])}]
            if {$miss < [lindex [dict get $best $key] 1]} {
                dict set best $key [list $cell $miss]
            }
        }
    }
    set removed {}
    dict for {key buffer} $trials {
        lassign [dict get $best $key] cell miss
        if {$miss >= [dict get $before $key]} {
            remove_clock_delay $buffer
            lappend removed $key
        } else {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
        }
    }
    estimate_parasitics -placement
    return $removed
}

# The clock gate above a register, or free for a register clocked straight from the strip's tap
proc clock_group {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || [string match clock_tap_* [$driver getName]]} { return free }
        if {[string match ICG* [[$driver getMaster] getName]] || [$driver getName] eq "clock_lockup"} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return free
}

# Mean SS arrival of each clock group of a strip
proc group_arrivals {tap} {
    set arrivals [dict create]
    foreach iterm [register_clock_pins [[$tap findITerm Y] getNet]] {
        dict lappend arrivals [clock_group $iterm] [pin_arrival $iterm max]
    }
    set means [dict create]
    dict for {group values} $arrivals {
        dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# Where a group's delay goes in: behind its clock gate, or for the free registers on those loads of
# the tap that lead to no clock gate
proc group_insertion {tap group} {
    set block [ord::get_db_block]
    if {$group eq "clock_lockup"} {
        set net [[[$block findInst $group] findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        return [list $net $loads]
    }
    if {$group ne "free"} {
        set net [[[$block findInst $group] findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        return [list $net $loads]
    }
    set net [[$tap findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "clock_lockup"} continue
        set gated 0
        set pending [list $inst]
        while {[llength $pending] && !$gated} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set output [$current findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                if {[string match ICG* [[[$load getInst] getMaster] getName]]} { set gated 1 }
                lappend pending [$load getInst]
            }
        }
        if {!$gated} { lappend loads $iterm }
    }
    return [list $net $loads]
}

# Strips' own skew
# The tree builder does not balance the trees behind the clock gates against the free registers.
# Each strip's early groups get delay buffers until they are as near the latest group as a buffer
# can bring them. The lockup latches are brought up to the strip's flops but never set the target.
set block [ord::get_db_block]
set serial 0
foreach strip {bottom_strip top_strip} {
    set tap [$block findInst clock_tap_$strip]
    set means [group_arrivals $tap]
    set target [tcl::mathfunc::max {*}[dict values [dict remove $means clock_lockup]]]
    set done {}
    for {set round 0} {$round < 20} {incr round} {
        set trial [dict create]
        dict for {group mean} $means {
            if {$group in $done || $target - $mean < 2.0} continue
            lassign [group_insertion $tap $group] net loads
            if {![llength $loads]} continue
            dict set trial $group [insert_clock_delay $net $loads clock_group_delay_[incr serial]]
        }
        if {![dict size $trial]} break
        estimate_parasitics -placement
        set after [group_arrivals $tap]
        set overshot [dict create]
        set before [dict create]
        dict for {group buffer} $trial {
            if {$target - [dict get $after $group] < 0} {
                dict set overshot $group $buffer
                dict set before $group [expr {abs($target - [dict get $means $group])}]
                lappend done $group
            }
        }
        if {[dict size $overshot]} {
            settle_clock_delays $overshot $target [list group_arrivals $tap] $before
        }
        set means [group_arrivals $tap]
    }
}

puts "Clock delay buffers in the strips' trees: [llength [get_cells clock_group_delay_*]]"
report_branch_arrivals [branch_arrivals]

# Delay chains at the taps
# The strips' registers must see the clock when the engines' registers do, which is the engine pin's
# arrival plus the insertion delay in the engine's view. The early branches get buffers at their tap's
# output until they are as near the latest branch as a buffer can bring them.
set arrivals [branch_arrivals]
set target [tcl::mathfunc::max {*}[lmap {branch figures} $arrivals { lindex $figures 1 }]]
set done {}
set inserted [dict create]
for {set round 0} {$round < 60} {incr round} {
    set trial [dict create]
    dict for {branch figures} $arrivals {
        if {$branch in $done || $target - [lindex $figures 1] < 2.0} continue
        set net [[[$block findInst clock_tap_$branch] findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        dict incr inserted $branch
        dict set trial $branch [insert_clock_delay $net $loads clock_delay_${branch}_[dict get $inserted $branch]]
    }
    if {![dict size $trial]} break
    estimate_parasitics -placement
    set after [branch_arrivals]
    set overshot [dict create]
    set before [dict create]
    dict for {branch buffer} $trial {
        if {$target - [lindex [dict get $after $branch] 1] < 0} {
            dict set overshot $branch $buffer
            dict set before $branch [expr {abs($target - [lindex [dict get $arrivals $branch] 1])}]
            lappend done $branch
        }
    }
    if {[dict size $overshot]} {
        foreach branch [settle_clock_delays $overshot $target branch_means $before] {
            dict incr inserted $branch -1
        }
    }
    set arrivals [branch_arrivals]
}
dict for {branch count} $inserted {
    puts "Clock delay buffers at the $branch tap: $count"
}
report_branch_arrivals [branch_arrivals]

# Core reset delay
# In the scan modes the tester drives core_rst_n against the core clock's mean arrival, and the reset
# synchronizer, clocked about 100 ps later in the bottom strip, missed removal by 59 ps at SS and
# 51 ps at FF in route-t1. Repair does not fix removal, so a fixed chain of buffers follows the port's
# input buffer. Six buffers left removal 1.7 ps short at FF in route-t3, so there are eight. In the
# functional modes the port has a whole period to its synchronizer.
set block [ord::get_db_block]
set port_net [[$block findBTerm core_rst_n] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { set input_buffer [$iterm getInst] }
}
set reset_net [[$input_buffer findITerm Y] getNet]
set reset_loads {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} { lappend reset_loads $iterm }
}
set chain_net $reset_net
set reset_delays {}
for {set stage 1} {$stage <= 8} {incr stage} {
    set name core_reset_delay_$stage
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set next [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $next
    $buffer setLocation {*}[$input_buffer getLocation]
    $buffer setPlacementStatus PLACED
    lappend reset_delays $name
    set chain_net $next
}
foreach iterm $reset_loads {
    $iterm disconnect
    $iterm connect $chain_net
}
global_connect
set_dont_touch [get_cells $reset_delays]
puts "Core reset delay: [llength $reset_delays] buffers ahead of [llength $reset_loads] loads"

# Window reset register on the root of the core reset
# window_reset_n stands beside the synchronizer, but placement buffered the core reset net as one tree
# over both strips, and its reset pin hung on a branch that went 190 um up the margin and back (its
# recovery missed by 38 ps at SS in route-t2). The pin moves to the net that drives that tree.
foreach inst [$block getInsts] {
    if {[string match {window_reset_n*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        set window_register $inst
    }
}
set window_pin [$window_register findITerm RESETN]
set root [$window_pin getNet]
while {1} {
    set driver ""
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set root [[$driver findITerm A] getNet]
}
if {$root ne [$window_pin getNet]} {
    $window_pin disconnect
    $window_pin connect $root
}
puts "window_reset_n reset pin on net [$root getName]"

# Ring and TAP leaves beside their registers
# The tree builder grows one tree over the ring registers of both strips and the engines' ring pins,
# so some of its leaf drivers stand in the middle of the column, up to 100 um from the registers that
# they drive (229 ps of clock slew in route-t1). Such a driver moves to its registers, and the long
# wire comes before it, where only its own input loads it.
set leaf_moves 0
foreach port {ring_clk tck} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver ""
        set registers {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$master isSequential] && ![$master isBlock]} {
                lappend registers [$iterm getInst]
            } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
                set output [[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $registers] == 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach register $registers {
            lassign [$register getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $registers]}]
        set y [expr {$sum_y / [llength $registers]}]
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 20000} {
            $driver setLocation $x $y
            incr leaf_moves
        }
    }
}
puts "Ring and TAP leaf drivers moved to their registers: $leaf_moves"
detailed_placement
estimate_parasitics -placement

# Port budgets from the built tree
set ::clock_tree_built 1
source $::env(OFEC_ROOT)/constraints/ofec_decoder.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -include_internal_latency

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_branch_arrivals [branch_arrivals]
report_tns
report_wns
report_worst_slack -min
