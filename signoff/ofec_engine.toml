# Sign-off of the hardened engine
include = "signoff/ofec_engine.limits.toml"
design = "designs/ofec_engine.json"

# The release is the engine after its post-route ECO pass (flow variant eco, made by make
# engine-release); the routed engine and other builds are judged with -D results=FOLDER.
[vars]
results = "build/flow-engine/results/asap7/ofec_engine/eco3"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofec_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ofec_engine.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ofec_engine.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/ofec_engine.sdc"]

# Every engine port is registered at the edge, and the top leaves 60% of the period outside it.
[[timing.port]]
name = ["core_clk", "core_rst_n", "win_*", "bist_*", "scan_en", "test_mode", "scan_in*", "ring_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# A scan output launches from its lockup latch half a period after the other outputs, so 40% of
# the period is left outside it.
[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The kit's bank model ORs a write into the old word, so our overwriting model stands in for it.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, segment stitching and lockup latches are added in the floorplan and placement steps"

[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "synthesis"
reason = "synthesis ties the test enable of every inferred clock gate to test_mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each scan segment where the chain leaves the engine's clock tree"

[[crossing]]
scheme = "synchroniser"
from = ["ring_node.control*"]
reason = "the ring's correction enable enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["status_sync.core_request*"]
reason = "the status request toggle enters the ring domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["status_sync.ring_acknowledge*"]
reason = "the status acknowledge toggle returns to the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["status_sync.core_hold*"]
reason = "the status snapshot is held while the toggles differ and copied on the synchronized request"
