# Floorplan and scan targets of a placed engine, run as: openroad -exit scripts/check_floorplan.tcl
# Settings come from the environment: CHECK_ODB, and optionally CHECK_UTILIZATION (48), CHECK_CHAINS (16),
# CHECK_CHAIN_SPREAD_PCT (1), CHECK_HALO (2), CHECK_MAX_LAYER (M6) and CHECK_FLOW_MAX_LAYER (the flow's own).

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set failures 0
proc verdict {ok name text} {
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

read_db [setting CHECK_ODB ""]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set core [$block getCoreArea]
set die [$block getDieArea]
set banks {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend banks $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILLER* [$master getName]] \
                  && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [setting CHECK_UTILIZATION 48]
verdict [expr {$utilization <= $target}] utilization \
    [format "%.1f%% of a %.2f x %.2f um core (cells and taps %.0f um2, banks %.0f um2), target at most %s%%" \
        $utilization [um [$core dx]] [um [$core dy]] $cell_area $macro_area $target]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {$ratio > 4.0 && $ratio < 5.0}] aspect [format "core %.2f:1, target about 4.5:1" $ratio]

# Banks: upright, in mirrored pairs along the bottom edge
set ordered [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $banks]
set wrong {}
foreach bank $ordered index [lsearch -all $ordered *] {
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$bank getOrient] ne $expected || abs([um [[$bank getBBox] yMin]] - [um [$core yMin]]) > 0.1} {
        lappend wrong "[$bank getName] [$bank getOrient]"
    }
}
verdict [expr {[llength $banks] == 12 && ![llength $wrong]}] macro_orientation \
    "[llength $banks] banks, pins facing in pairs on the bottom edge[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"

# Macro legality
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
foreach bank $banks {
    set box [$bank getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$bank getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "[$bank getName] off the grid" }
    if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "[$bank getName] not fixed" }
    foreach other $banks {
        if {$other eq $bank} continue
        set next [$other getBBox]
        if {[$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
            lappend illegal "[$bank getName] overlaps [$other getName]"
        }
    }
}
verdict [expr {![llength $illegal]}] macro_legal \
    "banks inside the core, on the grid, fixed and apart[expr {[llength $illegal] ? ": [join $illegal {, }]" : ""}]"

# Supplies
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$iterm getSigType])} {
            incr floating
        }
    }
}
set supply_pins {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [llength [$bterm getBPins]]} { lappend supply_pins $name }
}
verdict [expr {$floating == 0 && [llength $supply_pins] == 2}] supplies \
    "$floating supply pins of cells off their net, block supply pins: $supply_pins"

# Keep-outs
# Rows stop short of every bank by the halo, which holds at any stage since cells are legalized to rows.
set halo [expr {[setting CHECK_HALO 2] - 0.01}]
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach bank $banks {
        set keep [$bank getBBox]
        if {[um [$box xMax]] > [um [$keep xMin]] - $halo && [um [$box xMin]] < [um [$keep xMax]] + $halo &&
            [um [$box yMax]] > [um [$keep yMin]] - $halo && [um [$box yMin]] < [um [$keep yMax]] + $halo} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] keep_out "$intruders rows within [setting CHECK_HALO 2] um of a bank"
set channels {}
foreach {left right} $ordered {
    lappend channels [format %.2f [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]]
}
puts "INFO collar channels (um): $channels"

# Pin sides
set misplaced {}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set side left
    if {[$box yMin] == [$die yMin]} { set side bottom }
    if {[$box yMax] == [$die yMax]} { set side top }
    if {[$box xMax] == [$die xMax]} { set side right }
    set expected left
    if {[string match win_in_* $name] || $name eq "core_clk"} { set expected bottom }
    if {[string match win_out_* $name]} { set expected top }
    if {$side ne $expected || ($expected eq "left" && [$box xMin] != [$die xMin])} {
        lappend misplaced "$name on $side"
    }
    if {$name eq "core_clk" && abs(([$box xMin] + [$box xMax]) / 2 - $centre) > 2 * $dbu} {
        lappend misplaced "core_clk off the centre"
    }
    if {[string match win_out_* $name]} {
        regsub {^win_out} $name win_in twin
        set twin_box [[$block findBTerm $twin] getBBox]
        if {[$twin_box xMin] != [$box xMin]} { lappend misplaced "$name not above $twin" }
    }
}
verdict [expr {![llength $misplaced]}] pin_sides \
    "window in on the bottom with core_clk at the centre, window out above it, the rest on the left[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]"

# Scan chains
set chains [setting CHECK_CHAINS 16]
# The next scan input on a net: an SI pin or a lockup latch, found through buffers.
proc scan_successor {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $cell] && $pin eq "SI") || ([string match DLL* $cell] && $pin eq "D")} {
            return $iterm
        }
    }
    if {$depth == 0} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $cell] && ![string match HB* $cell]} continue
        set found [scan_successor [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

# The port that a net reaches through buffers.
proc buffered_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set net $next
    }
    return ""
}

set lengths {}
set broken {}
set on_chain 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
        set iterm [scan_successor $net 4]
        if {$iterm eq ""} break
        set inst [$iterm getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set ended [expr {[buffered_port [[$inst findITerm Q] getNet]] eq "scan_out\[$chain\]"}]
            break
        }
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    incr on_chain $length
    if {!$ended} { lappend broken $chain }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
verdict [expr {![llength $broken] && $on_chain == $scan_flops && [$block findNet "scan_in\[$chains\]"] eq "NULL"}] chains \
    "$chains segments from scan_in to a lockup latch on scan_out, $on_chain of $scan_flops scan flops on them[expr {[llength $broken] ? ", broken: $broken" : ""}]"
verdict [expr {$spread <= [setting CHECK_CHAIN_SPREAD_PCT 1]}] chain_balance \
    [format "lengths %d to %d (%.2f%%)" $shortest $longest $spread]

# Routing layers
set top_layer [setting CHECK_MAX_LAYER M6]
set limit [[[ord::get_db] getTech] findLayer $top_layer]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$limit getRoutingLevel]} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} { lappend high [$net getName] }
        }
    }
}
set flow_layer [setting CHECK_FLOW_MAX_LAYER $top_layer]
verdict [expr {![llength $high] && $flow_layer eq $top_layer}] routing_layers \
    "pins and grid up to $top_layer, flow routes to $flow_layer[expr {[llength $high] ? ", above: [lsort -unique $high]" : ""}]"

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
