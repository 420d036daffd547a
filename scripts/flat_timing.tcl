# Flat timing of the top with its six engines, one mode and one corner a session (run by flat_timing.sh)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc unreadable {text} {
    puts "FAIL input: $text"
    exit 2
}

set failures 0
proc verdict {ok name text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} { incr ::failures }
}

proc readable {variable} {
    set path [setting $variable]
    if {$path eq "" || ![file readable $path]} { unreadable "$variable ('$path') is not a readable file" }
    return $path
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
if {$mode ni {func bist scan_shift scan_capture}} { unreadable "unknown mode '$mode'" }
set tag $mode/$corner
set reports [setting FLAT_REPORTS .]
file mkdir $reports

# Libraries of the corner
set libraries [setting FLAT_LIBERTY]
if {![llength $libraries]} { unreadable "FLAT_LIBERTY names no Liberty file" }
foreach library $libraries {
    if {![file readable $library]} { unreadable "Liberty $library is not readable" }
    if {[catch {read_liberty $library} message]} { unreadable "Liberty $library: $message" }
}

# Netlists
# The engine's netlist defines ofec_engine, which the top's netlist places six times.
set engine_netlist [readable FLAT_ENGINE_NETLIST]
set top_netlist [readable FLAT_TOP_NETLIST]
foreach netlist [list $engine_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} { unreadable "$netlist: $message" }
}
if {[catch {link_design ofec_decoder} message]} { unreadable "link of ofec_decoder: $message" }
set engines [lsort [lmap cell [get_cells -quiet -filter "ref_name == ofec_engine" *] { get_full_name $cell }]]
if {[llength $engines] != 6} { unreadable "[llength $engines] instances of ofec_engine in $top_netlist, six expected" }
puts "Flat timing $tag: [llength [get_cells -hierarchical *]] instances, engines [join $engines {, }]"

# Parasitics
# The top's SPEF covers its own nets up to the engines' pins, and each engine's copy of its SPEF
# covers the nets inside that instance.
set top_spef [readable FLAT_TOP_SPEF]
set engine_spef [readable FLAT_ENGINE_SPEF]
if {[catch {read_spef $top_spef} message]} { unreadable "$top_spef: $message" }
foreach engine $engines {
    if {[catch {read_spef -path $engine $engine_spef} message]} { unreadable "$engine_spef for $engine: $message" }
}

# Constraints of the mode
# With a built tree the SDC's port budgets count from the mean register arrival, as in sign-off.
set propagated [setting FLAT_PROPAGATED 1]
set ::clock_tree_built $propagated
set ::env(SIGNOFF_MODE) $mode
set sdc [setting FLAT_SDC constraints/ofec_decoder.sdc]
if {![file readable $sdc]} { unreadable "SDC $sdc is not readable" }
if {[catch {read_sdc $sdc} message]} { unreadable "SDC $sdc: $message" }
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# The banks' Liberty has a single corner, so they keep the 10% derate of a typical-only view that
# the engine's own constraints give them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Inside each engine the BIST select registers are held in func as the engine's constraints hold
# them, since no BIST pass runs in that mode; in bist they switch and are timed.
set holds {
    func {1 {bist_sequencer.issued$*/QN collars*.collar.bist_access$*/QN collars*.collar.bist_sampled$*/QN}}
}
if {[dict exists $holds $mode]} {
    lassign [dict get $holds $mode] value patterns
    foreach engine $engines {
        foreach pattern $patterns {
            set pins [get_pins -quiet $engine/$pattern]
            if {![llength $pins]} { unreadable "no pin matches $engine/$pattern" }
            set_case_analysis $value $pins
        }
    }
}

# Clock gates held open
# OpenSTA passes no rising edge through an ASAP7 clock gate whose ENA or SE is held at 1, which the
# scan modes do to every gate through test_mode and the BIST case analysis does to some. Such a
# pin is set to don't-care, so the gate passes the clock as it does in silicon.
set held_open {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach name {ENA SE} {
        set pin [get_pins [get_full_name $gate]/$name]
        if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held_open $pin }
    }
}
if {[llength $held_open]} { set_logic_dc $held_open }
puts "Clock gate pins held at 1 and set to don't-care: [llength $held_open]"

# Annotation
# Every driver that has a load must carry parasitics from one of the seven SPEF copies. The search
# stops at the hundredth such driver.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { unreadable "parasitic annotation report not read" }
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set missing {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    lappend missing "$name ($section)"
    if {[llength $missing] == 100} break
}
verdict [expr {![llength $missing]}] parasitics/$tag [format "%s loaded drivers without full parasitics%s (%d unannotated and %d partly annotated drivers in all)" \
    [expr {[llength $missing] == 100 ? "100 or more" : [llength $missing]}] \
    [expr {[llength $missing] ? ", such as [join [lrange $missing 0 4] {, }]" : ""}] $unannotated $partial]

# Setup and hold
proc picoseconds {seconds} { return [expr {$seconds * 1e12}] }

# Every failing endpoint, with its worst path's startpoint and the level of each end: the engine
# instance that holds the pin, or top. The 20 worst endpoints alone could not tell a miss of an
# engine's own from one between the levels (flat-t7: 438 endpoints at FF). The list goes to
# CHECK_MODE_CORNER.failing, and the log gets the count for each pair of levels.
proc pin_level {name} {
    if {[regexp {^(u_engine_[0-9]+)/} $name -> engine]} { return $engine }
    return top
}
proc list_failing {check side} {
    global reports mode corner tag
    set limit [setting FLAT_FAILING_LIMIT 1000000]
    set paths [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 \
        -slack_max 0 -unique_paths_to_endpoint]
    set file $reports/${check}_${mode}_$corner.failing
    set out [open $file w]
    puts $out "# slack_ps\tstart_level\tstartpoint\tend_level\tendpoint"
    set pairs [dict create]
    set seen [dict create]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {[dict exists $seen $end]} continue
        dict set seen $end 1
        set start [get_full_name [get_property $path startpoint]]
        set slack [picoseconds [$path slack]]
        set pair "[pin_level $start] -> [pin_level $end]"
        dict incr pairs [expr {[pin_level $start] eq [pin_level $end] ? "within [pin_level $end]" : $pair}]
        puts $out [format "%.2f\t%s\t%s\t%s\t%s" $slack [pin_level $start] $start [pin_level $end] $end]
    }
    close $out
    if {[dict size $seen] >= $limit} {
        verdict 0 $check/$tag/list "the failing endpoints reach FLAT_FAILING_LIMIT ($limit), so the list in $file is cut"
    }
    set counts {}
    dict for {pair count} $pairs { lappend counts "$pair $count" }
    puts "INFO $check/$tag failing endpoints: [dict size $seen] ([join $counts {, }]), listed in $file"
}
set figures {}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e-3} {
        verdict 0 $check/$tag "no constrained path"
        dict set figures ${check}_wns_ps none
        dict set figures ${check}_tns_ps none
        continue
    }
    set worst [picoseconds $worst]
    set total [picoseconds [sta::total_negative_slack_cmd $side]]
    dict set figures ${check}_wns_ps [format %.1f $worst]
    dict set figures ${check}_tns_ps [format %.1f $total]
    verdict [expr {$worst >= 0}] $check/$tag [format "WNS %+.1f ps, TNS %.1f ps" $worst $total]
    report_checks -path_delay $side -group_path_count 20 -format end > $reports/${check}_${mode}_$corner.end
    report_checks -path_delay $side -fields {slew capacitance fanout} -digits 1 > $reports/${check}_${mode}_$corner.path
    if {$worst < 0} { list_failing $check $side }
}

# Skew across the core domain
# Rising-edge arrival, midway between the early and late analysis, at every register and bank
# clock pin that core_clk reaches, in the top and all six engines. Clock gates are not sinks.
set sinks {}
foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { dict set sinks [get_full_name $pin] $pin }
}
set bank_pins {}
foreach bank [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *] {
    set name [get_full_name $bank]/clk
    dict set sinks $name [get_pins $name]
    dict set bank_pins $name 1
}
set bank_count [dict size $bank_pins]

# A pin that no clock reaches reads an arrival of 0, so core_clk must be among its clocks.
proc timed {value} { return [expr {[string is double -strict $value] && abs($value) < 1e9}] }
proc spread {times} {
    if {![llength $times]} { return none }
    return [format %.0f-%.0f [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set arrivals {}
set silent 0
set banks_clocked 0
dict for {name pin} $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"core_clk" ni $clocks || ![timed $late] || ![timed $early]} {
        incr silent
        continue
    }
    dict set arrivals $name [expr {($late + $early) / 2.0}]
    if {[dict exists $bank_pins $name]} { incr banks_clocked }
}
if {!$propagated} {
    verdict 0 skew/$tag "clocks are ideal, so the skew is not measured"
    dict set figures skew_ps none
} elseif {[dict size $arrivals] < 2} {
    verdict 0 skew/$tag "[dict size $arrivals] clock sinks reached by core_clk"
    dict set figures skew_ps none
} else {
    set ordered [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $ordered 0 1] earliest_pin earliest
    lassign [lrange $ordered end-1 end] latest_pin latest
    set skew [expr {$latest - $earliest}]
    set target [setting FLAT_SKEW 100]
    dict set figures skew_ps [format %.1f $skew]
    verdict [expr {$skew <= $target && $banks_clocked == 72}] skew/$tag [format \
        "%.1f ps over %d clock sinks with %d of %d banks (72 expected), earliest %.1f ps at %s, latest %.1f ps at %s, target at most %s ps" \
        $skew [dict size $arrivals] $banks_clocked $bank_count $earliest $earliest_pin $latest $latest_pin $target]
    set ranges {}
    foreach engine $engines {
        lappend ranges "$engine [spread [dict values [dict filter $arrivals key $engine/*]]]"
    }
    lappend ranges "top [spread [dict values [dict filter $arrivals script {name time} { expr {![string match u_engine_* $name]} }]]]"
    puts "INFO arrivals (ps): [join $ranges {, }]"
    if {$silent} { puts "INFO $silent clock pins get no rising core_clk edge in this mode" }
}

puts "RESULT $mode $corner [join [dict values $figures] { }]"
if {$failures} {
    puts "Flat timing $tag: $failures failed"
    exit 1
}
puts "Flat timing $tag: all passed"
