# Clock tree queries shared by the tree finish and the post-route ECO

proc clock_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The clock port at the root of a net, traced up through buffers only, so that gated branches are
# never chosen.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# The clock gate above a register, or "" for a free register
proc clock_gate {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [clock_driver $net]
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "INF" || $value eq "-INF"} { return "" }
    return $value
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Nets of the free core clock tree, each driven by a buffer on the ungated path
proc free_clock_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[clock_gate $net] ne "" || [clock_root $net] ne "core_clk"} continue
        lappend nets [list $net {*}[$driver getLocation] [$driver getName]]
    }
    return $nets
}

# The free net whose driver, plus an estimate of the wire to the point, comes closest to an arrival
proc nearest_arrival {x y needed} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_miss 0
    foreach candidate $::free_nets {
        lassign $candidate net net_x net_y driver
        set driver_arrival [arrival [get_pins $driver/Y]]
        if {$driver_arrival eq ""} continue
        set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
        set miss [expr {abs($driver_arrival + $::clock_wire_delay * $distance - $needed)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
    }
    return [list $best $best_miss]
}

# Wire delay from a clock buffer, in ps a micron, from the spread of the gates' clock inputs on
# shared leaves after the tree step
set ::clock_wire_delay 2.0
