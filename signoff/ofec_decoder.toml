# Sign-off of the top level with six hardened engines
include = ["signoff/ofec_decoder.limits.toml", "flow/ofec_decoder/bumps.toml"]
design = "design.json"

# The engine's and the top's builds; CI points them at its own with -D engine_build=... -D top_build=...
# The top's release is the threshold-voltage swap pass (flow variant eco2) on its post-route ECO,
# the engine's its third ECO pass (eco3). The engine's views lie in $engine_build/abstract and its
# layout in $engine_results.
[vars]
engine_build = "build/flow-engine"
engine_results = "build/flow-engine/results/asap7/ofec_engine/eco3"
top_build = "build/flow-top"
results = "build/flow-top/results/asap7/ofec_decoder/eco2"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofec_decoder.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ofec_decoder.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ofec_decoder.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/ofec_decoder.sdc"]

# In the scan modes the core reset bypasses its synchronizer and is driven by the tester like a scan input.
[[timing.port]]
name = ["core_rst_n"]
modes = ["scan_shift", "scan_capture"]
input_pct = [0.0, 40.0]

# The kit's bank model ORs a write into the old word, so our overwriting model stands in for it.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The top is laid out with a routing copy of the engine's view that has no M6 obstruction, because
# the global router blocks the layer above a macro's highest obstruction and M7 must cross the
# engines. The floorplan draws an M6 obstruction over each engine instead, 0.2 um inside its side
# edges. The copy differs from the view in nothing else.
[[macro]]
name = "ofec_engine"
lef = "$top_build/engine/ofec_engine.lef"
gds = "$engine_results/6_final.gds"
lib = { slow = "$engine_build/abstract/ofec_engine_SS.lib", typical = "$engine_build/abstract/ofec_engine_TT.lib", fast = "$engine_build/abstract/ofec_engine_FF.lib" }

# The BIST controller's failure record shows only with a failing bank. This bench's bank model
# defines fakeram_256x64 itself with one bit stuck, so sign-off uses it in place of the [[macro]]
# model for this bench alone.
[[extra_bench]]
top = "ofec_bist_fault_tb"
files = ["tests/gate/bank_model.v", "tb/ofec_bist_fault_tb.sv"]
defines = ["BANK_STUCK_BIT"]
plusargs = [
    "+stuck_engine=2 +stuck_bank=7 +stuck_row=53 +stuck_bit=17 +stuck_value=1",
    "+stuck_engine=0 +stuck_bank=0 +stuck_row=0 +stuck_bit=0 +stuck_value=0",
    "+stuck_engine=5 +stuck_bank=11 +stuck_row=255 +stuck_bit=63 +stuck_value=1",
]

# Synthesis ties engine 0's scan inputs, and the layout threads them into the chains from the
# bottom strip. The engine's own equiv, with scan_en held at 0, shows that its scan inputs reach
# nothing then, so holding them at 0 here hides no function.
[[inserted]]
hold = { scan_en = 0, "u_engine_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching through the engines and lockup latches are added in the floorplan and placement steps"

[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "synthesis"
reason = "synthesis ties the test enable of every inferred clock gate to test_mode"

[[retimed]]
registers = ["u_input_stage.read_pointer", "u_input_stage.occupancy", "u_output_stage.travel_rst_n"]
reason = "synthesis clones the input buffer's read pointer for the word select and merges the column reset's first register into the input stage's release register, which holds the same value; the comparison pairs the buffer's fill count with neither netlist's register"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each scan segment where the chain leaves a clock tree"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "trst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives each reset as a synchronous input"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "trst_n"]
reason = "each reset asserts without its clock and is released through the two-flop synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_request*"]
reason = "the TAP's BIST run request enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.busy*"]
reason = "BIST busy enters the TCK domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.result_valid*"]
reason = "the BIST result's valid flag enters the TCK domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist_control.done*", "u_bist_control.fail*"]
reason = "the BIST results have no reset and change only as busy rises at a pass's start and while busy is high. A core reset clears only their valid flag, and the TAP reads them only while its synchronized busy is low and its synchronized valid flag is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_framing_status.core_request*"]
reason = "the framing status request toggle enters the ring domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_framing_status.ring_acknowledge*"]
reason = "the framing status acknowledge toggle returns to the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_framing_status.core_hold*"]
reason = "the framing error snapshot is held while the toggles differ and copied on the synchronized request"
