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

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ofec_engine_$corner $::env(ABSTRACT_DIR)/ofec_engine_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/ofec_engine.lef
}
