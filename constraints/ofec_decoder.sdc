# ofec_decoder constraints (ps, fF) for the modes func, bist, scan_shift and scan_capture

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

set tap_period 40000
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 1200 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# Mode settings
if {$mode eq "func"} {
    # Functional traffic: scan, the reset bypass and the clock-gate test enables are held off.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "bist"} {
    # Memory test runs at speed with scan off, like func.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan_shift"} {
    # Shift: the tester holds test_mode, which opens every clock gate and bypasses the reset synchronizers, and scan_en high.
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

source /opt/signoff/sdc.tcl

# Demapper and framer
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0 [get_ports {dm_valid dm_sob dm_llr*}]
set_input_delay {*}$core_outside -max 450 [get_ports {dm_valid dm_sob dm_llr*}]
set_output_delay {*}$core_outside -min 0 [get_ports {dm_ready fr_*}]
set_output_delay {*}$core_outside -max 400 [get_ports {dm_ready fr_*}]

# Scan
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
if {$scan_mode} {
    lappend scan_inputs [get_ports core_rst_n]
}
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]

# Scan inputs are sampled only while scan_en is high, and scan_out is driven by chain ends alone
# (scripts/scan_select.tcl proves both on each level's layout), which the tester reads only in
# shift. An engine's scan_out leaves its lockup latch at the falling edge, so the hop to the next
# engine has half a core cycle, which only the 10 ns shift clock needs to meet. The SI pins are
# found at every level, since in a flat netlist the engine's scan_in pin is no endpoint.
set scan_sinks [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet u_engine_*/scan_in*]]
if {[llength $scan_sinks]} {
    lappend scan_sinks {*}[get_ports scan_out*]
}
if {[llength $scan_sinks] && $mode in {func bist}} {
    set_false_path -to $scan_sinks
} elseif {[llength $scan_sinks] && $mode eq "flow"} {
    set_false_path -setup -to $scan_sinks
}

if {$mode eq "flow"} {
    # The flow leaves scan_en and test_mode free so that shift paths get hold repair. Both change only
    # between scan loads at the 10 ns test clock, so their setup is checked over ten core cycles.
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

    # test_mode also reaches the ring and TAP registers through the reset bypasses. Those paths exist only
    # in the scan modes, where test_mode is held at 1, and the crossings' 1 ns bound would count the input
    # budget from the strips' clock arrival, which the tree sets to the engines' insertion delay.
    set_false_path -from [get_ports test_mode] -to [get_clocks {ring_clk tck}]
}

# Configuration ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
if {$mode eq "flow"} {
    # route-t4 missed hold by 10.7 ps at FF at sign-off on the ring data inputs, which the flow had
    # repaired to its 10 ps margin at global route. The flow repairs them against a budget 25 ps
    # earlier than sign-off's; the sign-off modes keep the budget above.
    set_input_delay {*}$ring_outside -min -25 [get_ports ring_in_*]
}

# TAP
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -max 20000 [get_ports {tms tdi}]

# IEEE 1149.1 launches tdo on the falling edge of tck, so its budget counts from that edge.
set_output_delay {*}$tap_outside -clock_fall -min 0 [get_ports tdo]
set_output_delay {*}$tap_outside -clock_fall -max 20000 [get_ports tdo]

# Asynchronous resets
# Each reset asserts without its clock and is released through the synchronizer of its domain, so
# the port is bounded to one period of that clock and has no hold check. In the scan modes the core
# reset bypasses its synchronizer and is timed above as a scan input.
if {!$scan_mode} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]
}
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay $tap_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Clock crossings
# Ring and TAP settings reach the core domain through two-flop synchronizers, and status returns as
# snapshots held behind a synchronized handshake. Each crossing is bounded to one core period of
# wire and logic, and has no hold relation between the asynchronous clocks.
foreach {from to} {ring_clk core_clk core_clk ring_clk tck core_clk core_clk tck} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
