# Gated branches balanced against the free flops

# The tree builder balances the clock gates' inputs coarsely. A gate that joins a leaf far from the
# leaf's other sinks runs up to 120 ps late, and gates next to the root run up to 60 ps early, while
# the registers inside each gated branch agree within 15 ps. Each late gate is moved to the free net
# whose arrival fits best, once, and each early gate gets delay buffers on its clock input, until
# every branch's mean arrival at the slow corner lies within a tolerance of the free flops' median.
# The median is taken again each round, since the moved gates load the free nets: with the first
# round's median kept as the target, the free flops ended 26 ps after the gated branches,
# and hold repair at global routing then started from -91 ps on over a thousand scan hops.
# Sourced from cts_finish.tcl, whose procedures and free net list it uses.

set balance_tolerance 12.0
set balance_step 18.0
set balance_buffer BUFx2_ASAP7_75t_L

set moved_gates {}
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement

    # Arrivals of each gated branch and of the free flops
    set branches [dict create]
    set free {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set value [arrival $pin]
        if {$value eq ""} continue
        set gate [clock_gate [$iterm getNet]]
        if {$gate eq ""} {
            lappend free $value
        } else {
            dict lappend branches [$gate getName] $value
        }
    }
    set target [median $free]

    set moved 0
    set delayed 0
    set early {}
    dict for {name values} $branches {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set error [expr {$mean - $target}]
        if {abs($error) <= $balance_tolerance} continue
        set gate [$block findInst $name]
        set clock_input [$gate findITerm CLK]
        lassign [$gate getLocation] gate_x gate_y
        if {$error < 0} {
            lappend early [list $name $error $gate_x $gate_y]
            continue
        }

        # Late: onto the free net that gives the arrival the branch needs at the gate
        set needed [expr {[arrival [get_pins $name/CLK]] - $error}]
        lassign [nearest_arrival $gate_x $gate_y $needed] net miss
        if {$name in $moved_gates} continue
        if {$net ne "" && $net ne [$clock_input getNet] && $miss < $error - $balance_tolerance} {
            lappend moved_gates $name
            disconnect_pin [get_nets [[$clock_input getNet] getName]] [get_pins $name/CLK]
            connect_pin [get_nets [$net getName]] [get_pins $name/CLK]
            incr moved
        }
    }

    # Early: delay buffers ahead of the gate's clock input. They go in after a fresh estimate,
    # since a buffer inserted right after a pin moved stopped the estimator with EST-0104.
    if {$moved > 0} {
        estimate_parasitics -placement
    }
    foreach entry $early {
        lassign $entry name error gate_x gate_y
        set clock_input [[$block findInst $name] findITerm CLK]
        set count [expr {max(1, int(floor(-$error / $balance_step)))}]
        for {set index 0} {$index < $count} {incr index} {
            set suffix "${name}_${round}_${index}"
            insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $name/CLK] \
                -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
                -buffer_name clock_balance_$suffix -net_name clock_balance_net_$suffix
            [$clock_input getNet] setSigType CLOCK
            incr delayed
        }
    }
    puts [format "Clock balance round %d: free flops' median %.1f ps, %d gates moved, %d delay buffers" \
        $round $target $moved $delayed]
    if {$moved == 0 && $delayed == 0} break
}
