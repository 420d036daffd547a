# Banks onto the built tree, then port budgets and repair

set block [ord::get_db_block]

# The clock port at the root of a net, traced up through buffers only, so that gated branches are
# never chosen.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Clock gates' leaves
# The banks hang on the leaves that clock the gates, which run a little ahead of the gated collar
# registers around each bank. The leaves of the free flops run later and would break the banks'
# 50 ps input hold.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match ICG* [$master getName]]} {
            incr sinks
        }
    }
    if {$driver eq "" || !$sinks || ![string match BUF* [[$driver getMaster] getName]]} continue
    set root [clock_root $net]
    if {$root eq ""} continue
    dict lappend leaves $root [list $net {*}[$driver getLocation]]
}

# Each bank joins the nearest leaf of the tree that its own clock net came from.
foreach entry $::bank_clock_pins {
    lassign $entry pin original
    set root [clock_root $original]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "Bank %s clocked from %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Port budgets from the built tree
set ::clock_tree_built 1
source $::env(OFEC_ROOT)/constraints/ofec_engine.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
