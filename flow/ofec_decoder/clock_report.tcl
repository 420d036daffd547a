# Core clock arrivals and skew of a saved stage, at SS and FF

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_REPORT_STAGE)
load_design $stage.odb $stage.sdc

set ::clock_tree_built 1
source $::env(OFEC_ROOT)/constraints/ofec_decoder.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

source $::env(TOP_FLOW_DIR)/clock_balance.tcl
report_branch_arrivals [branch_arrivals]
report_clock_skew -include_internal_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Strip registers apart from the lockup latches, which stand beside engine 0's scan pins
foreach strip {bottom_strip top_strip} {
    set tap [[ord::get_db_block] findInst clock_tap_$strip]
    foreach kind {registers latches} {
        set late {}
        set early {}
        foreach iterm [register_clock_pins [[$tap findITerm Y] getNet]] {
            set latch [string match scan_lockup_* [[$iterm getInst] getName]]
            if {($kind eq "latches") != $latch} continue
            lappend late [pin_arrival $iterm max]
            lappend early [pin_arrival $iterm min]
        }
        if {![llength $late]} continue
        puts [format "%-12s %-9s %4d  SS %6.1f to %6.1f  FF %6.1f to %6.1f" $strip $kind [llength $late] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
}
