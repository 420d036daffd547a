# Core clock arrivals at the engine's registers for one corner: count, mean, spread, the share
# within the plan's 50 ps band, and the earliest and latest registers with their clock drivers.
# Banks are reported apart, since the tree clocks them ahead of the registers on purpose.
# Inputs: ARRIVALS_ODB, ARRIVALS_CORNER (SS, TT or FF), ARRIVALS_SPEF (a file, or "estimate" for
# placement estimates), ARRIVALS_OUT (report file).

set corner $::env(ARRIVALS_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(ARRIVALS_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(OFEC_ROOT)/constraints/ofec_engine.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ARRIVALS_SPEF) eq "estimate"} {
    estimate_parasitics -placement
    set source "placement estimates"
} elseif {[file exists $::env(ARRIVALS_SPEF)]} {
    read_spef $::env(ARRIVALS_SPEF)
    set source $::env(ARRIVALS_SPEF)
} else {
    error "no parasitics file $::env(ARRIVALS_SPEF)"
}
set_propagated_clock [all_clocks]

# Late arrivals at SS and TT, early at FF, as sign-off judges setup and hold there
set property [expr {$corner eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]
proc clock_driver_name {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return "?"
}
set registers {}
set banks {}
set unclocked 0
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
    set value [get_property $pin $property]
    if {$value eq "INF" || $value eq "-INF" || $value eq ""} {
        incr unclocked
        continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [get_full_name $pin] $value]
    } else {
        lappend registers [list [get_full_name $pin] $value [clock_driver_name $pin]]
    }
}
if {[llength $registers] == 0} {
    error "no core_clk register clock pins with an arrival in $::env(ARRIVALS_ODB)"
}
if {$unclocked > 0} {
    error "$unclocked core_clk clock pins have no arrival at $corner"
}
set values [lmap entry $registers { lindex $entry 1 }]
set sorted [lsort -real $values]
set count [llength $sorted]
set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
proc percentile {sorted fraction} {
    return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}
set within 0
foreach value $sorted {
    if {abs($value - $mean) <= 25.0} { incr within }
}

set out [open $::env(ARRIVALS_OUT) w]
puts $out "# Core clock arrivals at the engine's registers, $corner ([string map {_rise {}} $property]), from $::env(ARRIVALS_ODB)"
puts $out "# parasitics: $source"
puts $out [format "registers %d, mean %.1f ps, min %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f, spread %.1f ps" \
    $count $mean [lindex $sorted 0] [percentile $sorted 0.01] [percentile $sorted 0.5] [percentile $sorted 0.99] \
    [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
puts $out [format "within 25 ps of the mean (a 50 ps band): %d of %d (%.2f%%)" $within $count [expr {100.0 * $within / $count}]]
if {[llength $banks] > 0} {
    set bank_values [lmap entry $banks { lindex $entry 1 }]
    puts $out [format "banks %d, %.1f to %.1f ps (%.1f to %.1f ps from the register mean)" [llength $banks] \
        [tcl::mathfunc::min {*}$bank_values] [tcl::mathfunc::max {*}$bank_values] \
        [expr {[tcl::mathfunc::min {*}$bank_values] - $mean}] [expr {[tcl::mathfunc::max {*}$bank_values] - $mean}]]
}
set by_value [lsort -real -index 1 $registers]
puts $out "earliest registers: pin, arrival (ps), from the mean, clock driver"
foreach entry [lrange $by_value 0 9] {
    lassign $entry name value driver
    puts $out [format "  %s %.1f %+.1f %s" $name $value [expr {$value - $mean}] $driver]
}
puts $out "latest registers: pin, arrival (ps), from the mean, clock driver"
foreach entry [lreverse [lrange $by_value end-9 end]] {
    lassign $entry name value driver
    puts $out [format "  %s %.1f %+.1f %s" $name $value [expr {$value - $mean}] $driver]
}
close $out
puts "clock arrivals at $corner written to $::env(ARRIVALS_OUT)"
