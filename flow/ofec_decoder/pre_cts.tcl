# Core clock trunk from the pin to the engines and the strips' taps

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set trunk_master [$db findMaster $::env(TOP_CLOCK_TRUNK_CELL)]

# Engines, bottom to top, and their clock pins
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ofec_engine"} {
        lappend engines [list $inst [[$inst getBBox] yMin]]
    }
}
set engines [lmap entry [lsort -integer -index 1 $engines] { lindex $entry 0 }]
if {[llength $engines] != 6} {
    utl::error FLW 710 "Expected six engines, found [llength $engines]."
}
set pin_x 0
foreach inst $engines {
    set box [[$inst findITerm core_clk] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pin_x [expr {$pin_x / 6}]

# Columns between the M7 straps
# Over the engines only M7 is free, and a vertical hop that starts under an M7 strap has no track to
# take. Every trunk buffer is therefore centred between two straps.
set strap_x {}
set m7 [[ord::get_db_tech] findLayer M7]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} {
                lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set ::trunk_strap_x [lsort -integer -unique $strap_x]
proc between_straps {x} {
    set straps $::trunk_strap_x
    set best $x
    set distance ""
    foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
        set gap [expr {($left + $right) / 2}]
        if {$distance eq "" || abs($gap - $x) < $distance} {
            set best $gap
            set distance [expr {abs($gap - $x)}]
        }
    }
    return $best
}

# Rows for the trunk buffers: the strips' middles and the five channels
set lowest [[[lindex $engines 0] getBBox] yMin]
set highest [[[lindex $engines end] getBBox] yMax]
set levels [list [expr {([$core yMin] + $lowest) / 2}]]
for {set k 1} {$k < 6} {incr k} {
    lappend levels [expr {([[[lindex $engines [expr {$k - 1}]] getBBox] yMax] + [[[lindex $engines $k] getBBox] yMin]) / 2}]
}
lappend levels [expr {($highest + [$core yMax]) / 2}]
set pitch [expr {[lindex $levels 2] - [lindex $levels 1]}]
set half [expr {$pitch / 2}]

# Sinks of core_clk, found through any buffers already on the net, which are removed
set port_net [[$block findBTerm core_clk] getNet]
set sinks {}
set stale {}
set pending [list $port_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend stale $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $stale {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
if {[llength $stale]} {
    utl::warn FLW 711 "Removed [llength $stale] buffers that were on core_clk before the trunk was built."
}

proc trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set x [between_straps $x]
    set inst [odb::dbInst_create $block $master $name]
    set width [$master getWidth]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_clock"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_buffers $name
    return $output
}
set ::trunk_buffers {}

# Entry
# core_clk climbs the left margin to mid-height and crosses the middle channel to the column of the
# engines' clock pins, in even hops of at most one engine pitch.
set margin_x [expr {[$core xMin] + ([[[lindex $engines 0] getBBox] xMin] - [$core xMin]) / 2}]
set middle [lindex $levels 3]
set entry_y [expr {[$core yMin] + [$trunk_master getHeight]}]
set net $port_net
set count 0
set rise [expr {$middle - $entry_y}]
set hops [expr {int(ceil(double($rise) / $pitch))}]
for {set k 0} {$k <= $hops} {incr k} {
    set net [trunk_buffer "clock_entry_$count" $trunk_master $margin_x [expr {$entry_y + $k * $rise / $hops}] $net]
    incr count
}
set run [expr {$pin_x - $margin_x}]
set hops [expr {int(ceil(double($run) / $pitch))}]
for {set k 1} {$k < $hops} {incr k} {
    set net [trunk_buffer "clock_entry_$count" $trunk_master [expr {$margin_x + $k * $run / $hops}] $middle $net]
    incr count
}

# Root, branch points and taps
# The root drives eight branches, one to each engine's clock pin and one to each strip's tap. Buffer
# rows are one engine pitch apart, and every engine tap sits right under its pin. A branch runs from
# the root one pitch down or up, then over two hops of about one pitch each to its tap. Branches whose
# tap is nearer take the missing length sideways along their channels, so that every branch has four
# stages and three pitches of wire.
set root [trunk_buffer clock_root $trunk_master $pin_x $middle $net]
set lower [trunk_buffer clock_lower $trunk_master $pin_x [lindex $levels 2] $root]
set upper [trunk_buffer clock_upper $trunk_master $pin_x [lindex $levels 4] $root]

# Branch: name, branch point, second stage position, tap position
set width [$trunk_master getWidth]
set drop [expr {[[[lindex $engines 1] getBBox] yMin] - [lindex $levels 1]}]
set under {}
foreach inst $engines {
    lappend under [expr {[[$inst getBBox] yMin] - $drop}]
}
set branches [list \
    bottom_strip $lower $pin_x [lindex $levels 1] $pin_x [lindex $levels 0] \
    engine_0 $lower [expr {$pin_x + $width}] [lindex $levels 1] $pin_x [lindex $under 0] \
    engine_1 $lower [expr {$pin_x - $half}] [lindex $levels 2] $pin_x [lindex $under 1] \
    engine_2 $lower [expr {$pin_x - $pitch}] [lindex $levels 2] $pin_x [lindex $under 2] \
    engine_3 $upper [expr {$pin_x - $half}] [lindex $levels 4] $pin_x [lindex $under 3] \
    engine_4 $upper [expr {$pin_x - $pitch}] [lindex $levels 4] $pin_x [lindex $under 4] \
    engine_5 $upper [expr {$pin_x - $half - $width}] [lindex $levels 4] $pin_x [lindex $under 5] \
    top_strip $upper $pin_x [lindex $levels 5] $pin_x [lindex $levels 6]]
set tap_nets [dict create]
foreach {name branch second_x second_y tap_x tap_y} $branches {
    set second [trunk_buffer "clock_branch_$name" $trunk_master $second_x $second_y $branch]
    dict set tap_nets $name [trunk_buffer "clock_tap_$name" $trunk_master $tap_x $tap_y $second]
}

# Sinks onto their taps
set strip_sinks [dict create bottom_strip 0 top_strip 0]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set index [lsearch $engines $inst]
    if {$index >= 0} {
        $iterm connect [dict get $tap_nets engine_$index]
        continue
    }
    set strip [expr {[lindex [$inst getLocation] 1] < ($lowest + $highest) / 2 ? "bottom_strip" : "top_strip"}]
    $iterm connect [dict get $tap_nets $strip]
    dict incr strip_sinks $strip
}
# Lockup latches
# The latches stand beside engine 0's scan pins in the left margin. Grown into the bottom strip's
# tree they stretched it up the margin and spread its leaves over 80 ps, so they get a buffer of
# their own, which the tree builder leaves alone.
set latches {}
foreach iterm [[dict get $tap_nets bottom_strip] getITerms] {
    if {[string match scan_lockup_* [[$iterm getInst] getName]]} { lappend latches $iterm }
}
if {[llength $latches]} {
    set lockup [odb::dbInst_create $block [$db findMaster $::env(TOP_CLOCK_DELAY_CELL)] clock_lockup]
    set lockup_net [odb::dbNet_create $block clock_lockup_clock]
    $lockup_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $latches {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $lockup_net
    }
    [$lockup findITerm A] connect [dict get $tap_nets bottom_strip]
    [$lockup findITerm Y] connect $lockup_net
    $lockup setLocation [expr {$sum_x / [llength $latches]}] [expr {$sum_y / [llength $latches]}]
    $lockup setPlacementStatus PLACED
}
puts "Core clock trunk: [llength $::trunk_buffers] buffers, [dict get $strip_sinks bottom_strip] bottom strip\
  and [dict get $strip_sinks top_strip] top strip sinks, [llength $latches] lockup latches"

# The tree builder grows the strips' trees, the trees behind clock gates and the ring and TAP trees.
# Nets that it is not given are left as they are, so the trunk stays as built.
set clock_nets [list [[dict get $tap_nets bottom_strip] getName] [[dict get $tap_nets top_strip] getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend clock_nets [$gated getName] }
    }
}
foreach port {ring_clk tck} {
    lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
# The strips are 10.8 and 8.64 um tall, so the builder's default clusters (up to 50 um across) lay
# leaves along them with up to 56 um of wire past the driver (46 clock pins over the 60 ps slew limit
# at TT in route-t3). Clusters of at most 12 sinks and 20 um keep each leaf's wire short.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
    -repair_clock_nets -clk_nets [join $clock_nets]]

# Supplies first, since global connection skips instances that are marked dont_touch
global_connect
set_dont_touch [get_cells $::trunk_buffers]
