# Scan segments of the two strips, stitched around the engines' own segments

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16

# Engine segment lengths from the engine's chain file
set file [open $::env(ENGINE_SCAN_CHAINS)]
set engine_lengths [lrepeat $chains 0]
foreach line [split [string trim [read $file]] \n] {
    set fields [split $line " "]
    lset engine_lengths [lindex $fields 0] [expr {[llength $fields] - 1}]
}
close $file

# Engines, bottom to top
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ofec_engine"} {
        lappend engines [list $inst [[$inst getBBox] yMin]]
    }
}
set engines [lmap entry [lsort -integer -index 1 $engines] { lindex $entry 0 }]
set lowest [[[lindex $engines 0] getBBox] yMin]
set highest [[[lindex $engines end] getBBox] yMax]

# Same rule as the engine's stitching: a synchronizer's first stage must not end a segment.
proc foreign_source {inst} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set master [$driver getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {![string match SDFH* [$master getName]]} { return 1 }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}

# Strip flops
set strip_flops [dict create bottom {} top {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$y < $lowest} {
        dict lappend strip_flops bottom [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } elseif {$y >= $highest} {
        dict lappend strip_flops top [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } else {
        error "scan flop [$inst getName] lies outside both strips"
    }
}
set bottom_count [llength [dict get $strip_flops bottom]]
set top_count [llength [dict get $strip_flops top]]
set strip_count [expr {$bottom_count + $top_count}]

# Segment lengths
# Every chain gets the same total within one flop. The strips' flops make up the difference left by
# the engines' segments and are shared between the two strips in proportion.
set engine_total [expr {6 * [tcl::mathop::+ {*}$engine_lengths]}]
set total [expr {$engine_total + $strip_count}]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set bottom_lengths {}
set top_lengths {}
set bottom_left $bottom_count
set top_left $top_count
for {set chain 0} {$chain < $chains} {incr chain} {
    set wanted [expr {$base + ($chain < $extra ? 1 : 0) - 6 * [lindex $engine_lengths $chain]}]
    if {$wanted < 0} {
        error "the engines' segments alone make chain $chain longer than the mean"
    }
    set bottom [expr {round(double($wanted) * $bottom_left / ($bottom_left + $top_left))}]
    set bottom [expr {min($bottom, $bottom_left, $wanted)}]
    set top [expr {$wanted - $bottom}]
    if {$top > $top_left} {
        set bottom [expr {$bottom + $top - $top_left}]
        set top $top_left
    }
    lappend bottom_lengths $bottom
    lappend top_lengths $top
    incr bottom_left -$bottom
    incr top_left -$top
}
if {$bottom_left != 0 || $top_left != 0} {
    error "strip flops left over after the split: $bottom_left bottom, $top_left top"
}

# The net behind an input port's buffer, or the port's own net
proc port_driver_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Remove a net that drives nothing, with the tie cells and buffers that only fed it.
proc drop_unloaded {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    if {[llength [$net getBTerms]]} { return }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set inputs busy; break }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        if {$inputs eq "busy"} continue
        odb::dbInst_destroy $inst
        foreach upstream $inputs { drop_unloaded $upstream }
    }
}

# The port's buffer, fed by a fresh net, with any tie on the port removed first
proc output_port_buffer {name location} {
    set block [ord::get_db_block]
    # Names without brackets, which the parasitics readers do not match once escaped
    set plain [string map {"\[" _ "\]" ""} $name]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set stale [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        if {$stale ne "NULL"} { drop_unloaded $stale }
        return $buffer
    }
    if {[llength [$net getITerms]] > 0 || [$net getName] ne $name} {
        # Shared with other constants, or with other ports: the port gets a net of its own.
        $bterm disconnect
        set net [odb::dbNet_create $block "${plain}_port"]
        $bterm connect $net
        if {$driver ne ""} {
            set tie [$driver getInst]
            if {[llength [[$driver getNet] getITerms]] == 1 && [llength [[$driver getNet] getBTerms]] == 0} {
                set stale [$driver getNet]
                odb::dbNet_destroy $stale
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${plain}_buffer"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Cells of a strip in segment order
# Flops are cut into bands along the strip from the left, where the scan pins are. Each segment runs
# right along the lower half of its band and comes back along the upper half, so that it starts and
# ends near the left edge.
proc strip_segments {flops lengths first_stages} {
    set ordered [lsort -real -increasing -index 1 $flops]
    set segments {}
    set start 0
    foreach length $lengths {
        set band [lsort -real -increasing -index 2 [lrange $ordered $start [expr {$start + $length - 1}]]]
        incr start $length
        set half [expr {$length / 2}]
        set segment [concat \
            [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
            [lsort -real -decreasing -index 1 [lrange $band $half end]]]
        set segment [lmap entry $segment { lindex $entry 0 }]
        if {[llength $segment] > 1 && [lindex $segment end] in $first_stages} {
            set segment [concat [lrange $segment 0 end-2] [lindex $segment end] [lindex $segment end-1]]
        }
        lappend segments $segment
    }
    return $segments
}

# Thread a segment from a net; returns the net that its last flop drives.
proc thread_segment {segment previous} {
    set block [ord::get_db_block]
    foreach inst $segment {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

set first_stages {}
foreach strip {bottom top} {
    foreach entry [dict get $strip_flops $strip] {
        if {[foreign_source [lindex $entry 0]]} { lappend first_stages [lindex $entry 0] }
    }
}
set bottom_segments [strip_segments [dict get $strip_flops bottom] $bottom_lengths $first_stages]
set top_segments [strip_segments [dict get $strip_flops top] $top_lengths $first_stages]

# Chains
# Chain i runs from scan_in[i] through its bottom strip segment and a lockup latch into engine 0,
# through engines 0 to 5, and from engine 5's scan_out[i] through its top strip segment to
# scan_out[i]. Each engine's scan_out bit already leaves through a latch of its own.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set clock [$block findNet core_clk]
set first_engine [lindex $engines 0]
set last_engine [lindex $engines end]
for {set chain 0} {$chain < $chains} {incr chain} {
    set segment [lindex $bottom_segments $chain]

    # Bottom strip: scan_in, segment, lockup latch, engine 0
    set engine_pin [$first_engine findITerm "scan_in\[$chain\]"]
    set previous [port_driver_net "scan_in\[$chain\]"]
    $engine_pin disconnect
    set previous [thread_segment $segment $previous]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect $clock
    set latched [odb::dbNet_create $block "scan_bottom_$chain"]
    [$lockup findITerm Q] connect $latched
    $engine_pin connect $latched

    # The latch passes its data on half a cycle after the last flop's edge, so it stands beside the
    # engine's pin and the long wire back from the strip lies on the flop's whole cycle.
    set pin_box [$engine_pin getBBox]
    $lockup setLocation [expr {[$pin_box xMin] - 2 * [[$lockup getMaster] getWidth]}] [$pin_box yMin]
    $lockup setPlacementStatus PLACED

    # Top strip: engine 5, segment, scan_out
    set segment [lindex $top_segments $chain]
    set engine_pin [$last_engine findITerm "scan_out\[$chain\]"]
    set previous [$engine_pin getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_top_$chain"]
        $engine_pin connect $previous
    }
    set previous [thread_segment $segment $previous]
    if {[llength $segment]} {
        set location [[lindex $segment end] getLocation]
    } else {
        set location [list [[$last_engine getBBox] xMin] [[$block getCoreArea] yMax]]
    }
    set buffer [output_port_buffer "scan_out\[$chain\]" $location]
    [$buffer findITerm A] connect $previous

    puts [format "Scan chain %2d: %d bottom, %d engine, %d top flops" $chain [llength [lindex $bottom_segments $chain]] \
        [expr {6 * [lindex $engine_lengths $chain]}] [llength $segment]]
}

# Supplies of the new latches and buffers
global_connect
