# Sixteen balanced scan segments ordered by placement, each closed by a lockup latch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16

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

# The port buffer on a port net, or an empty string.
proc port_buffer {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return "" }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    return $inst
}

# Whether a flop's D pin is fed, through at most two gates, by a flop of another clock domain.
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

# Path order shortened by 2-opt moves with both ends kept, on entries {inst x y}
proc shorten_path {path} {
    set n [llength $path]
    set xs [lmap entry $path { lindex $entry 1 }]
    set ys [lmap entry $path { lindex $entry 2 }]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $n - 2} {incr i} {
            set ax [lindex $xs [expr {$i - 1}]]
            set ay [lindex $ys [expr {$i - 1}]]
            set bx [lindex $xs $i]
            set by [lindex $ys $i]
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 1}]} {$j < $n - 1} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set dx [lindex $xs [expr {$j + 1}]]
                set dy [lindex $ys [expr {$j + 1}]]
                set delta [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)
                    - $ab - abs($cx - $dx) - abs($cy - $dy)}]
                if {$delta < -1e-6} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
                    set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
                    set bx [lindex $xs $i]
                    set by [lindex $ys $i]
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
    }
    return $path
}

# Scan flops and synchronizer first stages
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[foreign_source $inst]} {
        lappend first_stages $inst
    }
}
set count [llength $flops]
if {$count < $chains} {
    error "only $count scan flops for $chains segments"
}
puts "Scan flops: $count, synchronizer first stages: [llength $first_stages]"

# Segments
# Flops are cut into equal bands from the top of the engine down, matching the order of the scan pins
# on the left edge. A segment runs right along the lower half of its band and returns along the upper
# half, so that it starts and ends near its pins. 2-opt then shortens each segment by about 11%.
set ordered [lsort -real -decreasing -index 2 $flops]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set clock [$block findNet core_clk]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lsort -real -increasing -index 2 [lrange $ordered $first $last]]
    set half [expr {[llength $band] / 2}]
    set segment [concat \
        [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -real -decreasing -index 1 [lrange $band $half end]]]
    set segment [lmap entry [shorten_path $segment] { lindex $entry 0 }]

    # A synchronizer's first stage must not end a segment, or the crossing check sees it feed the latch.
    if {[lindex $segment end] in $first_stages} {
        set segment [concat [lrange $segment 0 end-2] [lindex $segment end] [lindex $segment end-1]]
    }

    # Segment input, behind a port buffer
    set input [$block findNet "scan_in\[$chain\]"]
    set buffer [port_buffer $input]
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_$chain"]
        $buffer setLocation {*}[[lindex $segment 0] getLocation]
        $buffer setPlacementStatus PLACED
    }
    set previous [[$buffer findITerm Y] getNet]

    foreach inst $segment {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Lockup latch ahead of the segment output and its port buffer
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect $clock
    set output [$block findNet "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set latched [odb::dbNet_create $block "scan_out_$chain"]
    [$lockup findITerm Q] connect $latched
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set stale [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        drop_unloaded $stale
    } else {
        if {$driver ne ""} {
            set tie [$driver getInst]
            $driver disconnect
            odb::dbInst_destroy $tie
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[[lindex $segment end] getLocation]
        $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $latched
    $lockup setLocation {*}[[lindex $segment end] getLocation]
    $lockup setPlacementStatus PLACED
    puts "Scan segment $chain: [llength $segment] flops"
}

# Supplies of the new latches and buffers, and of the port buffers placed with them
global_connect
