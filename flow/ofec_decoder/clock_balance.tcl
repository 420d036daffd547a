# Core clock arrivals at the engines' registers and the strips' registers

# Engine insertion delay (ps): the mean arrival of the engine's flops from its clock port, late at
# SS and early at FF, as the views' step writes it beside each view. The views' max_clock_tree_path
# follows the engine's latest register alone, and a top balanced to it (route-t5) clocked its strips
# 240 ps after the engines' registers in the flat run.
proc engine_insertion {file kind} {
    if {![file exists $file]} {
        error "no engine insertion file $file: write the engine's views again"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    lassign [lindex $lines end] count late_mean early_mean
    if {![string is double -strict $late_mean] || ![string is double -strict $early_mean] || $count < 1} {
        error "$file: unreadable insertion line '[lindex $lines end]'"
    }
    return [expr {$kind eq "late" ? $late_mean : $early_mean}]
}

# Clock pins of the registers below a clock net, through buffers, inverters and clock gates
proc register_clock_pins {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend pins $iterm
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend pins $iterm
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

proc pin_arrival {iterm kind} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_${kind}_rise]
}

# Register arrivals of each branch below the trunk's taps: late at SS, early at FF, mean and spread
proc branch_arrivals {} {
    set block [ord::get_db_block]
    if {[info exists ::env(ENGINE_CLOCK_INSERTION)] && $::env(ENGINE_CLOCK_INSERTION) ne ""} {
        lassign [concat $::env(ENGINE_CLOCK_INSERTION) $::env(ENGINE_CLOCK_INSERTION)] late_insertion early_insertion
    } else {
        set late_insertion [engine_insertion $::env(ENGINE_INSERTION_SLOW) late]
        set early_insertion [engine_insertion $::env(ENGINE_INSERTION_FAST) early]
    }
    set arrivals [dict create]
    foreach inst [$block getInsts] {
        if {![string match clock_tap_* [$inst getName]]} continue
        set branch [string range [$inst getName] 10 end]
        set late {}
        set early {}
        foreach iterm [register_clock_pins [[$inst findITerm Y] getNet]] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend late [expr {[pin_arrival $iterm max] + $late_insertion}]
                lappend early [expr {[pin_arrival $iterm min] + $early_insertion}]
            } else {
                lappend late [pin_arrival $iterm max]
                lappend early [pin_arrival $iterm min]
            }
        }
        set count [llength $late]
        dict set arrivals $branch [list $count \
            [expr {[tcl::mathop::+ {*}$late] / $count}] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [expr {[tcl::mathop::+ {*}$early] / $count}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    return $arrivals
}

proc branch_means {} {
    set means [dict create]
    dict for {branch figures} [branch_arrivals] {
        dict set means $branch [lindex $figures 1]
    }
    return $means
}

proc report_branch_arrivals {arrivals} {
    puts "Core clock at the registers of each branch (ps), SS late and FF early, engines with their insertion delay"
    puts [format "%-13s %6s %8s %8s %8s %8s %8s %8s" branch sinks "SS mean" "SS min" "SS max" "FF mean" "FF min" "FF max"]
    set means_late {}
    set means_early {}
    set all_late {}
    set all_early {}
    dict for {branch figures} $arrivals {
        lassign $figures count late_mean late_min late_max early_mean early_min early_max
        puts [format "%-13s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $branch $count \
            $late_mean $late_min $late_max $early_mean $early_min $early_max]
        lappend means_late $late_mean
        lappend means_early $early_mean
        lappend all_late $late_min $late_max
        lappend all_early $early_min $early_max
    }
    puts [format "Spread of branch means: SS %.1f ps, FF %.1f ps" \
        [expr {[tcl::mathfunc::max {*}$means_late] - [tcl::mathfunc::min {*}$means_late]}] \
        [expr {[tcl::mathfunc::max {*}$means_early] - [tcl::mathfunc::min {*}$means_early]}]]
    puts [format "Spread of all register arrivals: SS %.1f ps, FF %.1f ps" \
        [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}] \
        [expr {[tcl::mathfunc::max {*}$all_early] - [tcl::mathfunc::min {*}$all_early]}]]
}
