# Open FEC iteration engine, hardened partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze: 48% utilization of the frozen engine's cells, taps and banks (13,995 um2)
[[goal]]
figure = "die_area_um2"
max = 29750
