# ofec_engine constraints (ps, fF) for the modes func, bist, scan_shift and scan_capture

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set scan_mode [expr {$mode in {scan_shift scan_capture}}]

# Clocks
set core_period [expr {$scan_mode ? 10000 : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {$scan_mode ? 300 : 30}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Mode settings
if {$mode eq "func"} {
    # Functional traffic: scan and clock-gate test enables are held off.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    # No BIST runs in this mode, so the BIST select registers hold 0 throughout: the sequencer's
    # issue flag and the collars' access and sample flags, which synthesis merges into one flop.
    # A core reset clears them, they rise only after bist_start, and the top clears the engines
    # with a core reset at both ends of a pass; bist mode times them switching. Their flops drive
    # QN, so a register value of 0 is a case value of 1.
    set_case_analysis 1 [get_pins {bist_sequencer.issued$*/QN}]
    set_case_analysis 1 [get_pins {collars*.collar.bist_access$*/QN}]
    set_case_analysis 1 [get_pins {collars*.collar.bist_sampled$*/QN}]
} elseif {$mode eq "bist"} {
    # Memory test runs at speed with scan off, like func. Only the scan ports stay constant through
    # a pass: the BIST select registers switch at its first and last cycles, so they are left free
    # and their paths into the collars and banks are timed at the core clock.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan_shift"} {
    # Shift: the tester holds test_mode, which opens every clock gate, and scan_en high.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "scan_capture"} {
    # Capture: test_mode stays high and scan_en is low, so the functional paths load at the test clock.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Port loads and drivers
set_load 10 [all_outputs]
if {![info exists ::env(OFEC_PORT_DRIVERS)] || $::env(OFEC_PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank's Liberty has a single corner, so it takes the wider derate of a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# Core ports
# Every engine port is registered at the edge, and the top leaves 60% of the period outside it.
set core_budget [expr {0.6 * $core_period}]
set core_inputs [get_ports {win_in_* core_rst_n bist_start scan_en test_mode scan_in*}]
set core_outputs [get_ports {win_out_* bist_done bist_fail*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs

# Each scan output leaves a lockup latch that opens on the falling edge, half a period after the
# other outputs launch, so it leaves 40% of the period outside: the channel wire and the next
# engine's scan input path.
set scan_budget [expr {0.4 * $core_period}]
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs

if {$mode eq "flow"} {
    # The flow leaves scan_en and test_mode free so that shift paths get hold repair. Both change only
    # between scan loads at the 10 ns test clock, so their setup is checked over ten core cycles.
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

    # Each scan output leaves a lockup latch that opens on the falling edge, and carries data only
    # while shifting at the 10 ns test clock, so its setup is checked over ten core cycles.
    set_multicycle_path -setup 10 -to [get_ports scan_out*]
    set_multicycle_path -hold 9 -to [get_ports scan_out*]
} elseif {$mode ne "scan_shift"} {
    # The scan outputs carry data only while shifting, and their lockup latches open on the falling
    # edge, so outside scan_shift their setup is not checked. Hold stays checked.
    set_false_path -setup -to [get_ports scan_out*]
}

# Ring ports
set ring_budget [expr {0.6 * $ring_period}]
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs

# Clock crossings
# The correction enable enters the core domain through a two-flop synchronizer and the status
# snapshot leaves it behind a toggle handshake. Each crossing is bounded to one core period of
# wire and logic, and has no hold relation between the asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
