# Clock tree finish: banks onto the built tree, branches balanced, clock edits, then port budgets and repair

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
set bank_lead [expr {[info exists ::env(OFEC_BANK_LEAD)] ? $::env(OFEC_BANK_LEAD) : 60.0}]
set bank_repeater [expr {[info exists ::env(OFEC_BANK_REPEATER)] ? $::env(OFEC_BANK_REPEATER) : 0}]
set bank_buffer BUFx12f_ASAP7_75t_L
set bank_buffer_delay [expr {$bank_repeater ? 40.0 : 20.0}]
# The bank's buffer drives the wire from the chosen net, so the choice counts a buffered wire's
# delay, not the 2 ps a micron of a leaf's load
set bank_wire_delay [expr {[info exists ::env(OFEC_BANK_WIRE_DELAY)] ? $::env(OFEC_BANK_WIRE_DELAY) : $::clock_wire_delay}]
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
    set wire_delay $::clock_wire_delay
    set ::clock_wire_delay $bank_wire_delay
    lassign [nearest_arrival $x $y $bank_arrival] net miss
    set ::clock_wire_delay $wire_delay
    set driver [clock_driver $net]
    lassign [$driver getLocation] driver_x driver_y
    set lead [expr {$bank_arrival - [arrival [get_pins [$driver getName]/Y]] \
        - $bank_wire_delay * double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    connect_pin [get_nets [$net getName]] [dict get $bank_pins $pin]
    lappend bank_drivers [list $pin $driver $lead]
    puts [format "Bank %s clocked from %s through a buffer, %.1f ps from the bank target (%s)" \
        [[$pin getInst] getName] [$net getName] $miss [expr {$lead > 0 ? "early" : "late"}]]
}

estimate_parasitics -placement
set bank_index 0
# A bank whose nearest net still clocks it early by more than half a delay step gets delay buffers
# beside the bank: in run e11 bank 11's nearest net was the root, and the bank was clocked 75 ps
# ahead of its target, which left hold repair a long march on its paths.
set bank_delay_step 18.0
foreach entry $bank_drivers {
    lassign $entry pin driver lead
    lassign [$driver getLocation] driver_x driver_y
    insert_buffer -buffer_cell $bank_buffer -load_pins [dict get $bank_pins $pin] \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
        -buffer_name clock_bank_$bank_index -net_name clock_bank_net_$bank_index
    [$pin getNet] setSigType CLOCK
    if {$bank_repeater} {
        # A second buffer just above the bank's top edge, over its clock pin, so that the pin sees
        # a short wire and a sharp edge
        set bank_box [[$pin getInst] getBBox]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [dict get $bank_pins $pin] \
            -location [list [expr {double([$bank_box xMin]) / $dbu + 1.0}] [expr {double([$bank_box yMax]) / $dbu + 0.6}]] \
            -buffer_name clock_bank_pin_$bank_index -net_name clock_bank_pin_net_$bank_index
        [$pin getNet] setSigType CLOCK
    }
    set delays [expr {int(round($lead / $bank_delay_step))}]
    set box [$pin getBBox]
    for {set index 0} {$index < $delays} {incr index} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [dict get $bank_pins $pin] \
            -location [list [expr {double([$box xMin]) / $dbu - 2.0}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name clock_bank_delay_${bank_index}_$index -net_name clock_bank_delay_net_${bank_index}_$index
        [$pin getNet] setSigType CLOCK
    }
    if {$delays > 0} {
        puts [format "Bank %s: %d delay buffers for %.1f ps of lead" [[$pin getInst] getName] $delays $lead]
    }
    incr bank_index
}

# Delay buffers
proc delay_clock_pin {pin count prefix} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::delay_buffer -load_pins $pin -location $location \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        [$iterm getNet] setSigType CLOCK
    }
}
set ::delay_buffer BUFx2_ASAP7_75t_L
set delay_step 18.0

# Leaf repeaters
# Leaves at the end of long tree wires saw 150 to 220 ps input slew once routed and clocked their
# port registers up to 70 ps late. A repeater halfway along the wire sharpens the edge. The
# placement estimate reads these slews about a quarter low, so the limit here is 100 ps. A leaf
# more than 40 um from its driver gets one too, whatever its estimated slew: in run e10 a leaf
# 70 um from its driver read a few ps here and 374 ps at FF on global-route parasitics.
estimate_parasitics -placement
set leaf_slew_limit 100.0
set leaf_distance_limit 40.0
set slow_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set leaf [$iterm getInst]
        if {![string match clkbuf_leaf_* [$leaf getName]]} continue
        set slew [get_property [get_pins [$leaf getName]/A] slew_max_rise]
        lassign [$driver getLocation] driver_x driver_y
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {double(abs($driver_x - $leaf_x) + abs($driver_y - $leaf_y)) / $dbu}]
        if {$slew > $leaf_slew_limit || $distance > $leaf_distance_limit} {
            lappend slow_leaves [list $leaf $driver $slew $distance]
        }
    }
}
set repeaters 0
foreach entry $slow_leaves {
    lassign $entry leaf driver slew distance
    lassign [$driver getLocation] driver_x driver_y
    lassign [$leaf getLocation] leaf_x leaf_y
    set location [list [expr {($driver_x + $leaf_x) / 2.0 / $dbu}] [expr {($driver_y + $leaf_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$leaf getName]/A] -location $location \
        -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters
    [[$leaf findITerm A] getNet] setSigType CLOCK
    puts [format "Repeater ahead of %s, %.0f ps input slew, %.1f um from its driver" [$leaf getName] $slew $distance]
    incr repeaters
}

# Port registers
set port_cells [concat \
    [get_fanout -from [get_ports {win_in_* bist_start}] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {win_out_* bist_done bist_fail*}] -flat -startpoints_only -only_cells]]
set port_registers {}
foreach pin [get_pins -of_objects $port_cells -filter "is_clock==1"] {
    lappend port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]
}
set port_registers [lsort -unique $port_registers]

# Far sinks
# A register far from its leaf hangs on the leaf's long wire, or on a split buffer at the end of it.
# In e12 in_data[39] stood 60 um from its leaf with 245 ps of clock slew and was clocked 124 ps after
# the register mean at sign-off, and in a trial of this step collar 8's compare register sat on a
# split buffer 80 um from its leaf, 66 ps after its read registers, which left 105 ps of hold at
# global route. A register further than OFEC_SINK_FAR um from its net's driver moves to the leaf
# net under the same gate (or none) whose driver is nearest to it, if that driver lies within
# OFEC_SINK_FAR um, and if its arrival lies within 25 ps of the old leaf's, since the trial moved
# registers of the register tree onto the gates' tree, whose leaves are clocked about 100 ps earlier.
# The split below takes the registers that found no nearer leaf.
set sink_arrival_window 25.0
set sink_far [expr {[info exists ::env(OFEC_SINK_FAR)] ? $::env(OFEC_SINK_FAR) : 0}]
set sink_moves 0
if {$sink_far > 0} {
    estimate_parasitics -placement
    set leaf_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match clkbuf_leaf_* [$driver getName]]} continue
        lassign [$driver getLocation] x y
        lappend leaf_nets [list $net $x $y [clock_gate $net] [arrival [get_pins [$driver getName]/Y]]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver [clock_driver $net]
        if {$driver eq "" || [string match ICG* [[$inst getMaster] getName]]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        if {$distance <= $sink_far} continue
        set gate [clock_gate $net]
        set own_arrival [arrival [get_pins [$driver getName]/Y]]
        if {$own_arrival eq ""} continue
        set best ""
        set best_distance $sink_far
        foreach candidate $leaf_nets {
            lassign $candidate other_net other_x other_y other_gate other_arrival
            if {$other_net eq $net || $other_gate ne $gate || $other_arrival eq ""} continue
            if {abs($other_arrival - $own_arrival) > $sink_arrival_window} continue
            set other_distance [expr {double(abs($other_x - $x) + abs($other_y - $y)) / $dbu}]
            if {$other_distance < $best_distance} {
                set best $other_net
                set best_distance $other_distance
            }
        }
        if {$best eq ""} {
            puts [format "Sink %s: %.1f um from its driver, no leaf nearer" [$inst getName] $distance]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        puts [format "Sink %s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] $distance \
            [$best getName] $best_distance]
        incr sink_moves
    }
}

# Far registers
# Registers 20 to 40 um from their leaf buffer slewed over the 60 ps clock limit at TT once routed.
# Each leaf with such registers gets a buffer among them. Port registers are left out, because
# the extra stage clocked the far input registers up to 77 ps after the port mean in a trial.
estimate_parasitics -placement
set clock_slew_limit 40.0
set clock_split_distance 10.0
set far_sinks [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [$inst getName] in $port_registers} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "INF" || $slew <= $clock_slew_limit} continue
    dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
}
# A split buffer serves far sinks that lie near each other. In run e11 one buffer stood at the
# centroid of two far sinks on either side of a leaf, 61 um from one of them, whose clock pin then
# slewed 277 ps at TT. The far sinks of a leaf are grouped by place first: the sink farthest from
# the leaf's driver starts a group, which takes every other far sink within the group radius of it,
# and each group gets its own buffer at its centroid.
set clock_group_radius 12.0
set split 0
dict for {name sinks} $far_sinks {
    set net [$block findNet $name]
    lassign [[clock_driver $net] getLocation] driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getInst] getName] in $port_registers} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
        if {$distance < $clock_split_distance} continue
        lappend loads [list $pin $x $y $distance]
    }
    set loads [lsort -real -decreasing -index 3 $loads]
    while {[llength $loads] > 0} {
        lassign [lindex $loads 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach load $loads {
            lassign $load pin x y
            if {double(abs($x - $seed_x) + abs($y - $seed_y)) / $dbu <= $clock_group_radius} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set loads $rest
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load pin x y
            lappend pins $pin
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location $location \
            -buffer_name clock_split_$split -net_name clock_split_net_$split
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        puts [format "%s split, %d far sinks on clock_split_%d at (%.1f, %.1f)" $name $count $split {*}$location]
        incr split
    }
}

# Register arrivals by instance
proc register_arrivals {} {
    set arrivals [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} continue
        set value [arrival $pin]
        if {$value ne ""} { dict set arrivals [$inst getName] [list $pin $value] }
    }
    return $arrivals
}

# BIST compare
# A collar's read registers sit below a clock gate and reached the compare 92 ps after the free
# mismatch register once routed, where this estimate puts them 22 ps after it, which cost the
# compare 37 ps of setup at SS. The mismatch register is clocked 40 ps after the read registers'
# mean instead. Its own paths into the sequencer had over 200 ps to spare.
set compare_offset 40.0
estimate_parasitics -placement
set arrivals [register_arrivals]
set compare_index 0
dict for {name entry} $arrivals {
    if {![regexp {^(collars\\\[[0-9]+\\\]\.collar)\.mismatch} $name -> collar]} continue
    lassign $entry pin value
    set read {}
    dict for {other other_entry} $arrivals {
        if {[string first $collar.read_data $other] == 0} { lappend read [lindex $other_entry 1] }
    }
    if {[llength $read] == 0} continue
    set lag [expr {[tcl::mathop::+ {*}$read] / [llength $read] - $value}]
    set count [expr {int(round(($lag + $compare_offset) / $delay_step))}]
    puts [format "%s: read registers %.1f ps after the compare, %d delay buffers" $collar $lag [expr {max($count, 0)}]]
    if {$count > 0} {
        delay_clock_pin $pin $count clock_compare_$compare_index
    }
    incr compare_index
}

# Port balance
# Early port registers get delay buffers on their clock pins until each lies within 15 ps of the
# mean of all registers at SS, the reference against which sign-off judges the port registers'
# arrivals (run e10 balanced them against their own mean and missed that reference by up to
# 111 ps). That leaves room for the 25 to 30 ps by which routed arrivals moved from the estimate
# in the last route.
set port_tolerance 15.0
set port_delays 0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set values {}
    foreach name $port_registers {
        if {[dict exists $arrivals $name]} { lappend values [lindex [dict get $arrivals $name] 1] }
    }
    set all_values {}
    dict for {name entry} $arrivals { lappend all_values [lindex $entry 1] }
    set mean [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}]
    set early 0
    set late 0
    foreach name $port_registers {
        if {![dict exists $arrivals $name]} continue
        lassign [dict get $arrivals $name] pin value
        if {$value > $mean + $port_tolerance} { incr late }
        if {$value >= $mean - $port_tolerance} continue
        delay_clock_pin $pin [expr {max(1, int(round(($mean - $value) / $delay_step)))}] clock_port_$port_delays
        incr port_delays
        incr early
    }
    puts [format "Port registers round %d: %d registers, register mean %.1f ps, %.1f to %.1f, %d early delayed, %d late" \
        $round [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $early $late]
    if {$early == 0} break
}

# Clock drivers at row ends
# Where a row stops at a bank's halo, its rails are fed from one side only, up to 5 um from the
# last M2 to M5 via, and the clock buffers there drew the worst static drop. Clock drivers whose
# rail feed, counted as a length of rail, exceeds that of a cell midway between two straps move
# next to the nearest strap in their row. Nothing is routed yet, so trunk buffers move too.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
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
set moved_drivers {}
foreach inst [$block getInsts] {
    set clock_driver 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set clock_driver 1 }
    }
    if {!$clock_driver || [[$inst getMaster] isBlock]} continue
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
        continue
    }
    if {$feed <= $feed_limit} continue
    set target [expr {$left ne "" && ($right eq "" || $x - $left < $right - $x) ? $left : $right}]
    set site [[$row getSite] getWidth]
    set new_x [expr {(($target - [$box getDX] / 2 - [$row_box xMin]) / $site) * $site + [$row_box xMin]}]
    set old_x [$box xMin]
    $inst setLocation $new_x [$box yMin]
    lappend moved_drivers $inst
    puts [format "%s moved from x %.2f to %.2f, next to the strap at %.2f" [$inst getName] \
        [expr {double($old_x) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($target) / $dbu}]]
}
# Crowded clock drivers
# In e12 the worst VSS drop (0.706%) lay under the root buffer and the two bank buffers placed
# beside it, and the VDD peak where two or three leaves stood side by side. A clock driver whose
# centre lies within OFEC_CLOCK_CLUSTER um of another's moves beside the nearest VDD strap, in its
# row or two rows up or down (same orientation), at a spot at least that far from every other
# clock driver and within 8 um, as the post-route ECO does for leaves. Nothing is routed yet, so
# trunk buffers move too. Clock gates stay where the placer put them and only count as neighbours:
# in e14 a gate moved 5 um from its enable logic missed setup by 8.6 ps at sign-off.
set spread_drivers 0
set cluster_um [expr {[info exists ::env(OFEC_CLOCK_CLUSTER)] ? $::env(OFEC_CLOCK_CLUSTER) : 0}]
if {$cluster_um > 0} {
    set vdd_straps {}
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getDY] < [$box getDX]} continue
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend vdd_straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set vdd_straps [lsort -integer -unique $vdd_straps]
    set centres [dict create]
    set cluster_insts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                set box [$inst getBBox]
                dict set centres [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {![string match ICG* [$master getName]]} { lappend cluster_insts $inst }
                break
            }
        }
    }
    set cluster_distance [expr {$cluster_um * $dbu}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach inst $cluster_insts {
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
        foreach strap $vdd_straps {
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
            puts "Clock driver $name is crowded and found no free strap spot"
            continue
        }
        lassign $best new_x new_y
        set core_x [[[lindex [$block getRows] 0] getBBox] xMin]
        $inst setLocation [expr {(($new_x - $width / 2 - $core_x) / $site) * $site + $core_x}] \
            [expr {[$box yMin] + ($new_y - $y)}]
        set box [$inst getBBox]
        dict set centres $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts [format "Clock driver %s spread from (%.2f, %.2f) beside the strap at (%.2f, %.2f)" $name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
        incr spread_drivers
    }
}
detailed_placement
# Banks, measured
# In e12 the banks were clocked 72 to 273 ps at this step, against a target of the register median
# less 80 ps (303 to 406 ps): the choice counts 2 ps a micron of wire from the chosen net, and bank
# 11 hung on the root. Each bank's arrival is measured once every other clock edit stands, and delay buffers
# ahead of its last buffer take up what is left, to within half a step.
if {[info exists ::env(OFEC_BANK_MEASURED)] && $::env(OFEC_BANK_MEASURED)} {
    estimate_parasitics -placement
    set bank_pin_target [expr {[median $free_arrivals] - $bank_lead}]
    set bank_index 0
    foreach entry $bank_drivers {
        lassign $entry pin driver lead
        set value [arrival [dict get $bank_pins $pin]]
        set count [expr {int(round(($bank_pin_target - $value) / $bank_delay_step))}]
        set last [clock_driver [$pin getNet]]
        puts [format "Bank %s measured at %.1f ps against %.1f ps: %d delay buffers" [[$pin getInst] getName] \
            $value $bank_pin_target [expr {max($count, 0)}]]
        if {$count > 0} {
            delay_clock_pin [get_pins [$last getName]/A] $count clock_bank_pad_$bank_index
        }
        incr bank_index
    }
    estimate_parasitics -placement
    foreach entry $bank_drivers {
        lassign $entry pin driver lead
        puts [format "Bank %s now at %.1f ps" [[$pin getInst] getName] [arrival [dict get $bank_pins $pin]]]
    }
}

estimate_parasitics -placement
puts "Clock edits: $repeaters repeaters, $split split leaves, $compare_index compare registers, $sink_moves far sinks moved, $port_delays port registers delayed, [llength $moved_drivers] drivers moved, $spread_drivers crowded drivers spread"

# Scan chains within clock leaves
source $::env(OFEC_FLOW)/ofec_engine/scan_order.tcl

# Port budgets from the built tree
set ::clock_tree_built 1
source $::env(OFEC_ROOT)/constraints/ofec_engine.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Setup and hold repair at both corners
repair_timing_helper

# Scan inputs
# A scan input reaches its first flop through the port buffer alone, so its hold rests on where
# that flop's clock lands against the port mean. The last route read 28 ps less hold there at
# sign-off than here, so these paths get delay up to 35 ps of hold slack.
set scan_hold_target 35.0
set scan_delays 0
foreach port [get_ports scan_in*] {
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
        for {set count 0} {$count < 4} {incr count} {
            set slack [get_property $pin slack_min]
            if {$slack eq "INF" || $slack >= $scan_hold_target} break
            set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
                -buffer_name scan_hold_$scan_delays -net_name scan_hold_net_$scan_delays
            estimate_parasitics -placement
            incr scan_delays
        }
        puts [format "%s to %s: hold slack %.1f ps after %d buffers" [get_full_name $port] [get_full_name $pin] \
            [get_property $pin slack_min] $count]
    }
}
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
