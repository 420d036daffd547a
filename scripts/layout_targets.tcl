# Layout targets of one level that the sign-off command does not measure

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

proc unreadable {text} {
    puts "FAIL input: $text"
    exit 2
}

# Database
# Given as 'openroad -db FILE', or in LAYOUT_ODB.
if {[ord::get_db_block] eq "NULL"} {
    set odb [setting LAYOUT_ODB ""]
    if {$odb eq "" || ![file readable $odb]} {
        unreadable "no readable database in LAYOUT_ODB ('$odb')"
    }
    if {[catch {read_db $odb} message]} {
        unreadable "$odb: $message"
    }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    unreadable "the database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc um2 {value} { return [expr {double($value) / $::dbu / $::dbu}] }

set levels {ofec_engine engine ofec_decoder top}
set level [setting LAYOUT_LEVEL [expr {[dict exists $levels [$block getName]] ? [dict get $levels [$block getName]] : ""}]]
if {$level ni {engine top}} {
    unreadable "level '$level' of block [$block getName] is neither engine nor top"
}
puts "Block [$block getName] ($level level) from [setting LAYOUT_ODB {the command line}]"

# Broken inputs for the negative tests
# Each case damages the database in memory, so that its target must fail.
set broken [setting LAYOUT_BREAK ""]
if {$broken eq "chain"} {
    # One chain loses the scan input of the middle scan flop in the database.
    set cut ""
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SI]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend cut $pin }
    }
    if {![llength $cut]} { unreadable "no scan input to cut" }
    [lindex $cut [expr {[llength $cut] / 2}]] disconnect
} elseif {$broken eq "slvt"} {
    # Every cell with an SLVT twin takes it.
    set db [ord::get_db]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
} elseif {$broken eq "channel"} {
    # The highest engine moves up by 5 um.
    set highest ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ofec_engine"} continue
        if {$highest eq "" || [lindex [$inst getOrigin] 1] > [lindex [$highest getOrigin] 1]} { set highest $inst }
    }
    if {$highest eq ""} { unreadable "no engine to move" }
    $highest setPlacementStatus PLACED
    lassign [$highest getOrigin] x y
    $highest setOrigin $x [expr {$y + 5 * $dbu}]
} elseif {$broken ne ""} {
    unreadable "unknown LAYOUT_BREAK '$broken' (chain, slvt or channel)"
}

# Cell classes
# Fill (filler and decap cells) and tap cells are physical only and count nowhere. Macros are the
# banks in an engine and the engines at the top.
proc cell_class {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        return fill
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} { return tap }
    return cell
}

set cells {}
set macros {}
set cell_area 0.0
set slvt_count 0
set slvt_area 0.0
set tap_area 0.0
set skipped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    switch $class {
        macro { lappend macros $inst }
        cell {
            lappend cells $inst
            set area [um2 [$master getArea]]
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_SL [$master getName]]} {
                incr slvt_count
                set slvt_area [expr {$slvt_area + $area}]
            }
        }
        tap {
            dict incr skipped tap
            set tap_area [expr {$tap_area + [um2 [$master getArea]]}]
        }
        fill { dict incr skipped fill }
    }
}
if {![llength $cells]} { unreadable "no standard cells in [$block getName]" }
set skipped_text [join [lmap {class count} $skipped { set _ "$count $class" }] ", "]
if {$skipped_text eq ""} { set skipped_text "none placed yet" }

# Utilization
# Cells, taps and macros over the whole core, as the specification sizes the engine's core. Fill
# cells are left out.
set core [$block getCoreArea]
set core_area [um2 [expr {[$core dx] * [$core dy]}]]
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} { set macro_area [expr {$macro_area + [um2 [expr {$dx * $dy}]]}] }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set utilization_text [format "%.1f%%: %d standard cells (%.0f um2), taps (%.0f um2) and %d macros (%.0f um2) in %.0f um2 of core" \
    $utilization [llength $cells] $cell_area $tap_area [llength $macros] $macro_area $core_area]
if {$level eq "engine"} {
    set target [setting LAYOUT_UTILIZATION 48]
    verdict [expr {$utilization >= $target}] utilization \
        "$utilization_text, target at least $target%; fill cells not counted ($skipped_text)"
} else {
    puts "INFO utilization: $utilization_text; fill cells not counted ($skipped_text); no target at the top"
}
set free_area [expr {$core_area - $macro_area}]
puts [format "INFO cell density: %.1f%% of the core outside the macros holds standard cells" \
    [expr {100.0 * $cell_area / $free_area}]]

# SLVT share
set slvt_share [expr {100.0 * $slvt_count / [llength $cells]}]
set target [setting LAYOUT_SLVT 28]
verdict [expr {$slvt_share <= $target}] slvt_share \
    [format "%.1f%%: %d of %d standard cells have an SLVT master (*_SL), %.1f%% of cell area, target at most %s%% of cells" \
        $slvt_share $slvt_count [llength $cells] [expr {100.0 * $slvt_area / $cell_area}] $target]

# Hold buffers
# The resizer names every buffer that hold repair inserts hold<N>, and no other step uses that name.
set hold_count 0
set hold_area 0.0
foreach inst $cells {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + [um2 [[$inst getMaster] getArea]]}]
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set target [setting LAYOUT_HOLD 8]
verdict [expr {$hold_share < $target}] hold_buffers \
    [format "%.2f%%: %d buffers named hold<N> take %.1f of %.1f um2 of standard-cell area, target under %s%%" \
        $hold_share $hold_count $hold_area $cell_area $target]

# Hold buffers by cause
# Each buffer is charged to the first pin past the string of buffers that it stands in: a scan
# input (SI), a macro pin, a flop's data or other input, or a block output port. A string that
# starts at a block input port is charged to that port instead.
proc buffer_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}
proc hold_cause {inst} {
    set net [[$inst findITerm A] getNet]
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]] > 0} { return "block input port" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![buffer_cell $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    set net [[$inst findITerm Y] getNet]
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks $iterm }
        }
        if {[llength $sinks] == 0} {
            return [expr {[llength [$net getBTerms]] > 0 ? "block output port" : "unloaded"}]
        }
        set sink [lindex $sinks 0]
        set sink_inst [$sink getInst]
        if {[llength $sinks] == 1 && [buffer_cell $sink_inst]} {
            set net [[$sink_inst findITerm Y] getNet]
            continue
        }
        set pin [[$sink getMTerm] getName]
        if {[[$sink_inst getMaster] isBlock]} { return "macro input" }
        if {$pin eq "SI"} { return "scan input (SI)" }
        if {[[$sink_inst getMaster] isSequential]} { return "register data input" }
        return "logic input"
    }
    return "unresolved"
}
set causes [dict create]
set cause_area [dict create]
foreach inst $cells {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set cause [hold_cause $inst]
    dict incr causes $cause
    set area [expr {[dict exists $cause_area $cause] ? [dict get $cause_area $cause] : 0.0}]
    dict set cause_area $cause [expr {$area + [um2 [[$inst getMaster] getArea]]}]
}
dict for {cause count} $causes {
    puts [format "INFO hold buffers, %s: %d buffers, %.1f um2" $cause $count [dict get $cause_area $cause]]
}

# Scan chains
# A chain runs from scan_in[i] through scan flops (SI in, QN out), lockup latches and, at the top,
# the engines' segments to scan_out[i]. Buffers, inverters and delay cells between them are passed.
proc master_kind {master} {
    set name [$master getName]
    if {[info exists ::kinds($name)]} { return $::kinds($name) }
    set inputs 0
    set outputs 0
    set has_si 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
        if {[$mterm getName] eq "SI"} { set has_si 1 }
    }
    if {[$master isBlock]} {
        set kind block
    } elseif {[$master isSequential] && $has_si} {
        set kind scan
    } elseif {[$master isSequential] && [regexp {^(DLL|DHL)} $name]} {
        set kind latch
    } elseif {![$master isSequential] && $inputs == 1 && $outputs == 1} {
        set kind buffer
    } else {
        set kind other
    }
    set ::kinds($name) $kind
    return $kind
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# The chain elements that a net feeds, through buffers: {scan ITERM} {latch ITERM} {block ITERM}
# {port NAME}. For a single element, the nets on the way there are left in the variable named by
# path, each with the load pin that leads on.
proc successors {net path_name} {
    upvar $path_name path
    set found {}
    set parents [dict create $net {}]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $net ""]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [master_kind [$inst getMaster]] {
                scan { if {$pin eq "SI"} { lappend found [list scan $iterm $net $iterm] } }
                latch { if {$pin eq "D"} { lappend found [list latch $iterm $net $iterm] } }
                block { if {[regexp {^scan_in\[\d+\]$} $pin]} { lappend found [list block $iterm $net $iterm] } }
                buffer {
                    set next [output_net $inst]
                    if {$next ne "NULL" && ![dict exists $parents $next]} {
                        dict set parents $next [list $net $iterm]
                        lappend nets $next
                    }
                }
            }
        }
    }
    set path {}
    if {[llength $found] == 1} {
        lassign [lindex $found 0] kind element net load
        while {$net ne ""} {
            dict set path $net $load
            lassign [dict get $parents $net] net load
        }
    }
    return [lmap element $found { lrange $element 0 1 }]
}

# Whether a net carries only the chain: every load is a scan input, a lockup latch, an engine's
# scan input, a scan output port, or a buffer whose output carries only the chain.
proc chain_only {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [master_kind [$inst getMaster]] {
            scan { if {$pin ne "SI"} { return 0 } }
            latch { if {$pin ne "D"} { return 0 } }
            block { if {![regexp {^scan_in\[\d+\]$} $pin]} { return 0 } }
            buffer {
                set next [output_net $inst]
                if {$next eq "NULL" || ![chain_only $next]} { return 0 }
            }
            default { return 0 }
        }
    }
    return 1
}

# Engine scan figures, needed at the top, as an engine run writes them to LAYOUT_SCAN_OUT: a line
# 'segment K LENGTH' for each segment and 'wiring SCAN_UM TOTAL_UM METHOD'.
set segment_lengths {}
set engine_wiring {}
if {$level eq "top"} {
    set engine_file [setting LAYOUT_ENGINE_SCAN ""]
    if {$engine_file eq "" || [catch {open $engine_file} channel]} {
        unreadable "the top needs the engine's scan figures in LAYOUT_ENGINE_SCAN ('$engine_file')"
    }
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^segment (\d+) (\d+)$} $line -> index length]} {
            dict set segment_lengths $index $length
        } elseif {[regexp {^wiring ([0-9.]+) ([0-9.]+) (routed|estimated)$} $line -> scan total method]} {
            set engine_wiring [list $scan $total $method]
        } elseif {[string trim $line] ne ""} {
            close $channel
            unreadable "$engine_file: unread line '$line'"
        }
    }
    close $channel
    if {![llength $engine_wiring]} { unreadable "$engine_file gives no engine wiring" }
}

set chains [setting LAYOUT_CHAINS 16]
set segment_lines {}
set lengths {}
set broken_chains {}
set on_chain {}
set shift_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port "scan_in\[$chain\]"
    set net [$block findNet $port]
    if {$net eq "NULL"} {
        lappend broken_chains "$chain: no net on $port"
        lappend lengths 0
        continue
    }
    set length 0
    set latches 0
    set engines {}
    set visited {}
    set problem ""
    while {$problem eq ""} {
        set path {}
        set next [successors $net path]
        dict for {hop_net load} $path { dict lappend shift_nets $hop_net $load }
        if {[llength $next] != 1} {
            set where [expr {$length ? "after $length scan cells" : "at $port"}]
            if {![llength $next]} {
                set problem "ends $where on net [$net getName]"
            } else {
                set problem "forks $where into [llength $next] scan inputs"
            }
            break
        }
        lassign [lindex $next 0] kind element
        if {$kind eq "port"} {
            if {$element ne "scan_out\[$chain\]"} { set problem "reaches $element" }
            break
        }
        set inst [$element getInst]
        if {[dict exists $visited $inst]} {
            set problem "loops back to [$inst getName]"
            break
        }
        dict set visited $inst 1
        switch $kind {
            scan {
                incr length
                dict set on_chain $inst 1
                set net [output_net $inst]
            }
            latch {
                incr latches
                set net [[$inst findITerm Q] getNet]
            }
            block {
                regexp {^scan_in\[(\d+)\]$} [[$element getMTerm] getName] -> segment
                if {![dict exists $segment_lengths $segment]} {
                    unreadable "no length for engine segment $segment in [setting LAYOUT_ENGINE_SCAN {}]"
                }
                incr length [dict get $segment_lengths $segment]
                lappend engines "[$inst getName]:$segment"
                set net [[$inst findITerm "scan_out\[$segment\]"] getNet]
            }
        }
        if {$net eq "NULL"} {
            set problem "ends at an unconnected output of [$inst getName]"
        }
    }
    lappend lengths $length
    if {$problem ne ""} {
        lappend broken_chains "$chain: $problem"
    } else {
        puts "INFO chain $chain: $length scan cells, $latches lockup latches[expr {[llength $engines] ? ", engine segments [join $engines { }]" : ""}]"
    }
    if {$level eq "engine"} { lappend segment_lines "segment $chain $length" }
}

set scan_cells 0
foreach inst $cells {
    if {[master_kind [$inst getMaster]] eq "scan"} { incr scan_cells }
}
set chain_text "$chains chains from scan_in to scan_out, [dict size $on_chain] of $scan_cells scan flops of this level on them"
if {[llength $broken_chains]} {
    verdict 0 scan_chains "$chain_text; broken: [join [lrange $broken_chains 0 7] {; }][expr {[llength $broken_chains] > 8 ? " and [expr {[llength $broken_chains] - 8}] more" : ""}]"
} else {
    verdict [expr {[dict size $on_chain] == $scan_cells}] scan_chains $chain_text
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
set target [setting LAYOUT_CHAIN_SPREAD 1]
verdict [expr {![llength $broken_chains] && $spread <= $target}] chain_balance \
    [format "lengths %d to %d scan cells, spread %.2f%% of the longest%s, target at most %s%%" $shortest $longest $spread \
        [expr {[llength $broken_chains] ? " (broken chains counted as traced so far)" : ""}] $target]

# Scan wiring
# Routed length once nearly every net is routed (a net without wires then counts its half-perimeter),
# else the half-perimeter of each net's pins. Scan wiring
# is the shift path between chain elements and the buffer trees of scan_en and test_mode. A net on
# the shift path that also feeds logic (a flop's QN before hold repair splits it off) is charged
# only the half-perimeter that its chain load adds.
proc half_perimeter {net {left_out {}}} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {$iterm in $left_out} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc net_length {net} {
    if {[dict exists $::routed_lengths [$net getName]]} { return [dict get $::routed_lengths [$net getName]] }
    return [half_perimeter $net]
}

set signal_nets {}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend signal_nets $net
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set routed [expr {$unrouted < 0.01 * [llength $signal_nets]}]
set method [expr {$routed ? "routed length" : "half-perimeter estimate"}]

# Routed lengths come from the global router's report on the detailed routes, through a file.
set routed_lengths {}
if {$routed} {
    suppress_message GRT 239
    suppress_message GRT 240
    close [file tempfile lengths_file]
    report_wire_length -net * -detailed_route -file $lengths_file
    set channel [open $lengths_file]
    foreach line [lrange [split [read $channel] "\n"] 1 end] {
        if {[regexp {^drt: (\S+) ([0-9.eE+-]+) } $line -> name length]} { dict set routed_lengths $name $length }
    }
    close $channel
    file delete $lengths_file
    if {[dict size $routed_lengths] < [llength $signal_nets] - $unrouted} {
        unreadable "the router's report gives [dict size $routed_lengths] lengths for [expr {[llength $signal_nets] - $unrouted}] routed nets"
    }
}

set enable_nets {}
foreach port {scan_en test_mode} {
    set pending [list [$block findNet $port]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $enable_nets $net]} continue
        dict set enable_nets $net $port
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [master_kind [[$iterm getInst] getMaster]] eq "buffer"} {
                lappend pending [output_net [$iterm getInst]]
            }
        }
    }
}

set total 0.0
set shift_length 0.0
set shared_length 0.0
set shared_whole 0.0
set enable_length 0.0
foreach net $signal_nets {
    set length [net_length $net]
    set total [expr {$total + $length}]
    if {[dict exists $enable_nets $net]} {
        set enable_length [expr {$enable_length + $length}]
    } elseif {[dict exists $shift_nets $net]} {
        if {[chain_only $net]} {
            set shift_length [expr {$shift_length + $length}]
        } else {
            set added [expr {[half_perimeter $net] - [half_perimeter $net [dict get $shift_nets $net]]}]
            set shared_length [expr {$shared_length + $added}]
            set shared_whole [expr {$shared_whole + $length}]
        }
    }
}
if {$total <= 0} { unreadable "no signal wiring to measure" }
set scan_length [expr {$shift_length + $shared_length + $enable_length}]
set scan_share [expr {100.0 * $scan_length / $total}]
set scan_text [format "%.0f um of scan wiring (shift nets %.0f, added to shared nets %.0f, scan_en and test_mode %.0f) in %.0f um of signal and clock nets" \
    $scan_length $shift_length $shared_length $enable_length $total]
set target [setting LAYOUT_SCAN_WIRE 5]
if {$level eq "engine"} {
    verdict [expr {$scan_share < $target}] scan_wiring \
        [format "%.2f%% by %s: %s, target under %s%%" $scan_share $method $scan_text $target]
    if {[setting LAYOUT_SCAN_OUT ""] ne ""} {
        set channel [open [setting LAYOUT_SCAN_OUT ""] w]
        puts $channel [join $segment_lines "\n"]
        puts $channel [format "wiring %.1f %.1f %s" $scan_length $total [expr {$routed ? "routed" : "estimated"}]]
        close $channel
    }
} else {
    # The target covers the whole block, so the six engines' own wiring is added to the top's.
    lassign $engine_wiring engine_scan engine_total engine_method
    set block_share [expr {100.0 * ($scan_length + 6 * $engine_scan) / ($total + 6 * $engine_total)}]
    puts [format "INFO scan wiring of the top alone: %.2f%% by %s: %s" $scan_share $method $scan_text]
    verdict [expr {$block_share < $target}] scan_wiring \
        [format "%.2f%% of the block with six engines: %.0f of %.0f um, the top by %s and the engines by %s, target under %s%%" \
            $block_share [expr {$scan_length + 6 * $engine_scan}] [expr {$total + 6 * $engine_total}] $method \
            [expr {$engine_method eq "routed" ? "routed length" : "half-perimeter estimate"}] $target]
}
puts [format "INFO scan wiring bounds at this level: %.2f%% without the shared nets, %.2f%% with them counted whole" \
    [expr {100.0 * ($shift_length + $enable_length) / $total}] \
    [expr {100.0 * ($shift_length + $shared_whole + $enable_length) / $total}]]
if {$unrouted} {
    puts "INFO $unrouted of [llength $signal_nets] nets have no routing[expr {$routed ? " and count their half-perimeter" : ", so every net is estimated"}]"
}

# Channels between engines
if {$level eq "top"} {
    set engines {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "ofec_engine"} { lappend engines $inst }
    }
    set engines [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $engines]
    set widths {}
    foreach lower [lrange $engines 0 end-1] upper [lrange $engines 1 end] {
        lappend widths [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    }
    set target [setting LAYOUT_CHANNEL 10]
    if {[llength $engines] != 6} {
        verdict 0 channels "[llength $engines] hardened engines found, six expected"
    } else {
        set widest [tcl::mathfunc::max {*}$widths]
        set narrowest [tcl::mathfunc::min {*}$widths]
        verdict [expr {$widest <= $target && $narrowest >= 0}] channels \
            [format "widths %s um between the six engines, target at most %s um" \
                [join [lmap width $widths { format %.2f $width }] ", "] $target]
    }
}

if {$failures} {
    puts "Layout targets: $failures failed"
    exit 1
}
puts "Layout targets: all passed"
