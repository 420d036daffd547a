# Timing view of the top at one corner, with the engines by their own views

set corner $::env(VIEWS_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(VIEWS_ENGINE_LIBERTY)/ofec_engine_$corner.lib] {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)

# The view is written without port drivers, since write_timing_model would count the clock
# driver into every arc.
set ::env(SIGNOFF_MODE) func
set ::env(OFEC_PORT_DRIVERS) 0
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ofec_decoder_$corner $::env(VIEWS_OUT)

# The view's input checks take the derates that write_timing_model leaves out.
source $::env(OFEC_ROOT)/flow/common/view_derate.tcl
view_apply_derates $::env(VIEWS_OUT)
