# Timing derates in a written timing view
#
# write_timing_model leaves the SDC's set_timing_derate out: the setup and hold checks that it
# writes at a block's inputs are those of the block's underated paths. A top that reads the view
# derates its own cells and the view's delay arcs, but not a check, so the block's inner clock
# and data paths lose their derate there. On the engine of run eco-e16c at SS, the setup check
# of core_rst_n read -154.8 ps in the view and -125.8 ps with the derates, and flat timing
# (run flat-t13) read the top's path into it 22 ps worse than the top's sign-off on the view.
#
# view_apply_derates raises each setup and hold check of an input by the slack that the derates
# take from that input's paths, read in the same session with and without them:
#     check + (slack without derates - slack with derates)
# for rising and falling data apart. It then removes the derates from the session, so a script
# calls it last. A check whose input has no timed path, a derate that gains slack, a change of
# 100 ps or more, or a line of the view that it cannot place stops the script.

proc view_slacks {ports} {
    set slacks {}
    foreach name $ports {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            error "view_apply_derates: no port $name in the design"
        }
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            dict set slacks $name $property [get_property $port $property]
        }
    }
    return $slacks
}

proc view_apply_derates {view} {
    set file [open $view]
    set lines [split [read $file] "\n"]
    close $file

    # The inputs that carry setup or hold checks
    set pin ""
    set ports {}
    foreach line $lines {
        if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
            continue
        }
        if {[regexp {timing_type : (setup|hold)_rising;} $line] && $pin ni $ports} {
            lappend ports $pin
        }
    }
    if {[llength $ports] == 0} {
        error "view_apply_derates: $view has no setup or hold check"
    }

    set derated [view_slacks $ports]
    unset_timing_derate
    set nominal [view_slacks $ports]

    # Rewrite each check's value
    set out {}
    set pin ""
    set type ""
    set edge ""
    set changed 0
    set largest 0.0
    set largest_at ""
    foreach line $lines {
        if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\(\) \{} $line]} {
            set type ""
        } elseif {[regexp {timing_type : (\w+);} $line -> timing_type]} {
            set type [switch -- $timing_type {setup_rising {list max} hold_rising {list min} default {list}}]
        } elseif {$type ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\) \{} $line -> edge]} {
        } elseif {$type ne "" && $edge ne "" && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);\s*$} $line -> indent value]} {
            set property slack_${type}_$edge
            set before [dict get $nominal $pin $property]
            set after [dict get $derated $pin $property]
            if {abs($before) > 1e20 || abs($after) > 1e20} {
                error "view_apply_derates: $pin has a $type check in the view but no timed path ($property)"
            }
            set delta [expr {$before - $after}]
            if {$delta < -0.05 || $delta >= 100.0} {
                error [format "view_apply_derates: %s %s derate changes its slack by %+.2f ps" $pin $property [expr {-$delta}]]
            }
            set line [format {%svalues("%.5f");} $indent [expr {$value + $delta}]]
            incr changed
            if {$delta > $largest} {
                set largest $delta
                set largest_at "$pin $property"
            }
            set edge ""
        } elseif {$type ne "" && $edge ne "" && ![regexp {^\s*\}\s*$} $line]} {
            error "view_apply_derates: unexpected line in a check of $pin: $line"
        }
        lappend out $line
    }
    if {$changed == 0} {
        error "view_apply_derates: no check value rewritten in $view"
    }
    set file [open $view w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts [format "%s: %d setup and hold checks on %d inputs carry the derates, the largest change +%.1f ps at %s" \
        $view $changed [llength $ports] $largest $largest_at]
}
