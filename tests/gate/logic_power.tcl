# Engine power at TT from the activity of a gate-level replay

foreach path $::env(POWER_LIBERTY) {
    read_liberty $path
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
source $::env(OFEC_ROOT)/flow/ofec_engine/parasitics.tcl
estimate_parasitics -placement

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power
