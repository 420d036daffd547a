# Open FEC decoder pipeline, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist", "scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "scan_shift", "scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.010, 1.200]

# Demapper and framer
[[timing.port]]
name = ["dm_*"]
modes = ["func", "bist", "scan_shift", "scan_capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["fr_*"]
modes = ["func", "bist", "scan_shift", "scan_capture"]
output_ns = [0.0, 0.40]

# Configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist", "scan_shift", "scan_capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# TAP
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "scan_shift", "scan_capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist", "scan_shift", "scan_capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "scan_shift", "scan_capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_throughput_mbps"
min = 16000

# Outline at RTL freeze: six engines at 48% utilization, channels of at most 10 um, both strips and the left margin
[[goal]]
figure = "die_area_um2"
max = 217000
