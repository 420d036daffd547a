# Engine timing view for one corner and its LEF, from the placed or routed database

set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(ABSTRACT_ODB)

# The view is written without port drivers, since write_timing_model would count the clock
# driver into every arc and hide hold margin at the top.
set ::env(SIGNOFF_MODE) func
set ::env(OFEC_PORT_DRIVERS) 0
read_sdc $::env(OFEC_ROOT)/constraints/ofec_engine.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(ABSTRACT_SPEF)]} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}
if {$::env(ABSTRACT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The view's checks and delays are single values, taken at one input slew. In run flat-t5 a strip
# drove bist_start with 332 ps of slew, and the flat run read 88 ps less setup there than the
# top's sign-off on the views. The view is written at the middle of the slew that the top may
# bring, and every data input carries that bound as its max_transition, which the top's repair
# and sign-off then hold. Over 0 to 60 ps the input checks move by about 9 ps either way from
# their value at 30 ps (a trial on e11 read 17 ps from 0 to 60 ps).
set view_input_slew 30.0
set view_input_slew_limit 60.0
set data_inputs [all_inputs -no_clocks]
set_input_transition $view_input_slew $data_inputs

file mkdir $::env(ABSTRACT_DIR)
set view $::env(ABSTRACT_DIR)/ofec_engine_$corner.lib
write_timing_model -library_name ofec_engine_$corner $view

set data_names {}
foreach port $data_inputs { lappend data_names [get_full_name $port] }
set file [open $view]
set text [read $file]
close $file
set bounded 0
set out {}
foreach line [split $text "\n"] {
    lappend out $line
    if {[regexp {^(\s*)pin\("([^"]+)"\) \{} $line -> indent name]} {
        set pending [expr {$name in $data_names}]
    } elseif {[info exists pending] && $pending && [regexp {^(\s*)direction : input;} $line -> indent]} {
        lappend out "${indent}max_transition : $view_input_slew_limit;"
        set pending 0
        incr bounded
    }
}
if {$bounded != [llength $data_names]} {
    error "$view: max_transition written on $bounded of [llength $data_names] data inputs"
}
set file [open $view w]
puts -nonewline $file [join $out "\n"]
close $file
puts "$view: written at $view_input_slew ps input slew, max_transition $view_input_slew_limit ps on $bounded data inputs"

# Register insertion at this corner, from the clock port to every flop's clock pin (banks left
# out), late and early. The top balances its own registers to the late mean at SS and the early
# mean at FF, the reference of the engine's port budgets, where max_clock_tree_path follows the
# latest register alone (run flat-t5: the strips came 240 ps after the engines' registers).
set late {}
set early {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
}
if {[llength $late] == 0} {
    error "no core_clk register clock pins in $::env(ABSTRACT_ODB)"
}
set file [open $::env(ABSTRACT_DIR)/ofec_engine_$corner.insertion w]
puts $file "# core_clk insertion of the engine's flops at $corner (ps), from the clock port: registers, late mean, early mean, late min, late max"
puts $file [format "%d %.2f %.2f %.2f %.2f" [llength $late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
close $file
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/ofec_engine.lef
}

# The view's input checks take the derates that write_timing_model leaves out. This removes the
# derates from the session, so it comes last.
source $::env(OFEC_ROOT)/flow/common/view_derate.tcl
view_apply_derates $view
