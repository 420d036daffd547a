# Slack of the paths that the BIST select registers launch, in bist mode at one corner

set corner $::env(BIST_PATHS_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(BIST_PATHS_ODB)
set spef $::env(BIST_PATHS_SPEF_DIR)/$corner.spef
if {![file readable $spef]} {
    puts "FAIL bist_paths: no parasitics $spef"
    exit 1
}
read_spef $spef

# Port budgets count from the mean register arrival, so the parasitics come first
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) bist
read_sdc $::env(OFEC_ROOT)/constraints/ofec_engine.sdc
set_propagated_clock [all_clocks]

# The negative test holds the registers as the bist mode once did, which leaves them untimed
set groups {
    issue   {bist_sequencer.issued$*}
    request {bist_request$*}
    access  {collars*.collar.bist_access$*}
}
if {[info exists ::env(BIST_PATHS_BREAK)] && $::env(BIST_PATHS_BREAK)} {
    foreach {name pattern} $groups {
        set_case_analysis 0 [get_pins $pattern/QN]
    }
}

set side [expr {$corner eq "FF" ? "min" : "max"}]
set report $::env(BIST_PATHS_OUT)
set out [open $report w]
set failed 0
foreach {name pattern} $groups {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        puts "FAIL bist_paths: no register matches $pattern"
        incr failed
        continue
    }
    set paths [find_timing_paths -from $cells -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        puts "FAIL bist_paths: $name ([llength $cells] registers) launches no timed $side path at $corner"
        incr failed
        continue
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    set line [format "%-8s %3d registers %5d endpoints  worst %s slack %.1f ps at %s" \
        $name [llength $cells] [llength $paths] [expr {$side eq "max" ? "setup" : "hold"}] $worst $corner]
    puts $line
    puts $out $line
    if {$worst < 0} {
        puts "FAIL bist_paths: $name misses $side timing at $corner by [format %.1f [expr {-$worst}]] ps"
        incr failed
    }
}
close $out
foreach {name pattern} $groups {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} {
        report_checks -from $cells -path_delay $side -format end -group_path_count 10 -digits 1 >> $report
        report_checks -from $cells -path_delay $side -digits 1 >> $report
    }
}
if {$failed} {
    puts "FAIL bist_paths: $failed of 3 register groups at $corner"
    exit 1
}
puts "PASS bist_paths: every BIST select register is timed in bist mode at $corner, none misses"
