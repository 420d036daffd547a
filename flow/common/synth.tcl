# Synthesis with inferred clock gates, for ORFS's SYNTH_SCRIPT

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
synth -flatten -run :fine {*}[env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print
yosys rename -wire t:*DFF*
opt -purge

# Adders and latches
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
    extract_fa
    techmap -map $::env(ADDER_MAP_FILE)
    techmap
    opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates
# An enable shared by fewer than four flops keeps its mux, since the ICG is larger than the muxes it saves.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
    connect -port [lindex [split $gate /] 1] SE test_mode
}

# Flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
