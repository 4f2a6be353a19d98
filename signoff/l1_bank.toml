include = "signoff/l1_bank.limits.toml"
design = "designs/l1_bank.json"

[files]
synth = "build/l1_bank/synth/netlist.v"
def = "build/l1_bank/eco/l1_bank.def"
gds = "build/l1_bank/eco/l1_bank.gds"

# The project's deck: M2 and M3 gaps at short edges, which the kit's deck
# does not measure, over the whole die (comments in the deck)
[decks]
own = ["signoff/metal_gaps.drc"]

[[mode]]
name = "func"
sdc = ["constraints/l1_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1_bank.sdc"]

# port budgets from the paths of the top (Budgets and constraints, section Partition budgets)
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.705]
output_ns = [0.0, 0.665]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.585]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.665]

# beats passed to the neighbour, whose fill budget they meet 10 ps across the channel
[[timing.port]]
name = "pass_*"
modes = ["func"]
output_ns = [0.0, 0.503]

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
output_ns = [0.0, 0.665]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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
module = "l1_bank"
text = ["assign rst_int_n = test_mode ? rst_n : rst_q;"]
reason = "test_mode is held at 0 in functional operation (interface specification, section Ports) and is 1 only in scan test. The arm bypasses the reset register for scan capture, which the functional testbench does not model."
