# Stand-alone SDC of one mode, resolved on the routed database at every corner

set corners {SS TT FF}
set platform_libraries [dict create SS $::env(WC_NLDM_LIB_FILES) TT $::env(TC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)]
define_corners {*}$corners
foreach corner $corners {
    set libraries [dict get $platform_libraries $corner]
    if {$::env(DESIGN_NAME) eq "ofec_decoder"} {
        lappend libraries $::env(VIEWS_ENGINE_LIBERTY)/ofec_engine_$corner.lib
    } else {
        lappend libraries {*}$::env(ADDITIONAL_LIBS)
    }
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Constraints of the mode
# The helper's at_mean_arrival names a reference pin only once the tree is marked as built, and it
# then propagates every clock, so the file carries the routed clocks as sign-off times them. With
# three corners loaded it picks the register nearest the mean at all of them.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_SDC)

write_sdc -no_timestamp $::env(VIEWS_OUT)
