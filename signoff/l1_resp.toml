include = "signoff/l1_resp.limits.toml"
design = "designs/l1_resp.json"

[files]
synth = "build/l1_resp/synth/netlist.v"
def = "build/l1_resp/eco/l1_resp.def"
gds = "build/l1_resp/eco/l1_resp.gds"

# The project's deck: M2 and M3 gaps at short edges, which the kit's deck
# does not measure, over the whole die (comments in the deck)
[decks]
own = ["signoff/metal_gaps.drc"]

[[mode]]
name = "func"
sdc = ["constraints/l1_resp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1_resp.sdc"]

# port budgets from the paths of the top (Budgets and constraints, section Partition budgets)
[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.665]

[[timing.port]]
name = "resp*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.575]

# scan ports: half the period at the top, then its channel wire or its scan enable tree
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 1.2215]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 1.2215]

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 1.0215]
output_ns = [0.0, 1.0215]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 5.55]
output_ns = [0.0, 5.55]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the rest of the bench's RTL holds the banks and their SRAMs
[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after the first global placement"

[power]
workload = "test=workload,seed=1"

[[coverage.exclude]]
module = "l1_resp"
text = ["assign rst_int_n = test_mode ? rst_n : rst_q;"]
reason = "test_mode is held at 0 in functional operation (interface specification, section Ports) and is 1 only in scan test. The arm bypasses the reset register for scan capture, which the functional testbench does not model."
