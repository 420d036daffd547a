# Scan chain definitions traced from the scan_in pins, one line a chain

read_db $::env(SCAN_CHAINS_ODB)
set block [ord::get_db_block]
set chains 16

# Engine segments
# A top's chains pass through hardened engines, whose own cells come from the engine's file.
set engine_segments {}
if {[info exists ::env(SCAN_CHAINS_ENGINE)] && $::env(SCAN_CHAINS_ENGINE) ne ""} {
    set file [open $::env(SCAN_CHAINS_ENGINE)]
    foreach line [split [string trim [read $file]] \n] {
        set fields [split $line " "]
        dict set engine_segments [lindex $fields 0] [lrange $fields 1 end]
    }
    close $file
}

proc scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Chain pins among the loads of a net, looking through buffers. Functional loads of a scan flop's
# output are skipped, and so is a buffer that feeds only them. Hold repair can string a dozen
# buffers on one shift hop (12 ahead of a BIST compare register in run e11), so the search goes
# 64 buffers deep.
proc chain_loads {net {depth 0}} {
    set loads {}
    if {$net eq "NULL" || $depth > 64} { return $loads }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
            lappend loads [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[scan_flop $inst] && $pin eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
            lappend loads [list latch $inst]
        } elseif {[$master isBlock] && [string match {scan_in*} $pin]} {
            lappend loads [list engine $iterm]
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
            lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $loads
}

# Seeded fault for the negative test: one scan input is cut before tracing.
if {[info exists ::env(SCAN_CHAINS_BREAK)] && $::env(SCAN_CHAINS_BREAK)} {
    set cut 0
    foreach inst [$block getInsts] {
        if {[scan_flop $inst] && [incr cut] == 10} {
            puts "Cutting the scan input of [$inst getName]"
            [$inst findITerm SI] disconnect
            break
        }
    }
}

set lines {}
set lengths {}
set traced 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set cells {}
    set latches 0
    set own 0
    set end ""
    while {$end eq ""} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "chain $chain: [llength $loads] scan loads on net [$net getName] after [llength $cells] cells"
        }
        lassign [lindex $loads 0] kind object
        switch $kind {
            flop {
                lappend cells [string map {\\ {}} [$object getName]]
                incr own
                set net [[$object findITerm QN] getNet]
            }
            latch {
                incr latches
                set net [[$object findITerm Q] getNet]
            }
            engine {
                set inst [$object getInst]
                regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> index
                if {![dict exists $engine_segments $index]} {
                    error "chain $chain enters [$inst getName] at scan_in\[$index\], and no engine segment is given"
                }
                foreach cell [dict get $engine_segments $index] {
                    lappend cells "[$inst getName]/$cell"
                }
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            }
            port {
                set end [$object getName]
            }
        }
        if {[llength $cells] > 100000} {
            error "chain $chain does not end"
        }
    }
    incr traced $own
    lappend lengths [llength $cells]
    lappend lines [join [concat $chain $cells] " "]
    puts [format "Chain %2d: scan_in\[%d\] to %s, %d cells, %d of them and %d lockup latches at this level" \
        $chain $chain $end [llength $cells] $own $latches]
}

# Every scan flop of this level on exactly one chain
set flops 0
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} { incr flops }
}
if {$traced != $flops} {
    error "$traced scan flops on the chains, $flops in the design"
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "Chain lengths %d to %d cells, spread %.2f%%" $shortest $longest $spread]
if {$spread > 1.0} {
    error "chain lengths differ by more than 1%"
}

set file [open $::env(SCAN_CHAINS_OUT) w]
puts $file [join $lines \n]
close $file
puts "Scan chains written to $::env(SCAN_CHAINS_OUT)"
