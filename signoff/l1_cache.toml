include = "signoff/l1_cache.limits.toml"
design = "designs/l1_cache.json"

# the partitions' routed views; an early run may point at the placed ones with -D views=abstract
[vars]
views = "final"

[files]
synth = "build/l1_cache/synth/netlist.v"
def = "build/l1_cache/final/l1_cache.def"
gds = "build/l1_cache/final/l1_cache.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1_cache.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1_cache.sdc"]

# hardened partitions
[[macro]]
name = "l1_bank"
lef = "build/l1_bank/$views/l1_bank.lef"
gds = "build/l1_bank/$views/l1_bank.gds"
lib = { slow = "build/l1_bank/$views/l1_bank_slow.lib", typical = "build/l1_bank/$views/l1_bank_typical.lib", fast = "build/l1_bank/$views/l1_bank_fast.lib" }

[[macro]]
name = "l1_resp"
lef = "build/l1_resp/$views/l1_resp.lef"
gds = "build/l1_resp/$views/l1_resp.gds"
lib = { slow = "build/l1_resp/$views/l1_resp_slow.lib", typical = "build/l1_resp/$views/l1_resp_typical.lib", fast = "build/l1_resp/$views/l1_resp_fast.lib" }

# SRAMs inside the banks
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

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through sync_2ff in their own domain; apb_rst_n also reaches a sync_2ff in the clk domain, which tells the core side that the APB domain is in reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift the tester holds both resets, and the synchronizer flops shift with the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_enable"]
reason = "the enable bit of CTRL crosses into the core domain as a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_invalidate.request", "u_apb.u_invalidate.acknowledge", "u_apb.u_snapshot.request", "u_apb.u_snapshot.acknowledge"]
reason = "four-phase request and acknowledge of invalidate-all and of the status snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_snapshot.frozen"]
reason = "the snapshot stands still while its request is up and is taken on the synchronized acknowledge"

[power]
workload = "test=workload,seed=1"
