include = "signoff/l1_cache.limits.toml"
design = "designs/l1_cache.json"

# the top holds about 150,000 cells with its partitions, three times the bank
patience = 3

# the partitions' routed views; an early run may point at the placed ones with -D views=abstract
[vars]
views = "views"

[files]
synth = "build/l1_cache/synth/netlist.v"
def = "build/l1_cache/eco/l1_cache.def"
gds = "build/l1_cache/eco/l1_cache.gds"

# The project's deck: M2 and M3 gaps at short edges, which the kit's deck
# does not measure, over the whole die (comments in the deck)
[decks]
own = ["signoff/metal_gaps.drc"]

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
gds = "build/l1_bank/eco/l1_bank.gds"
lib = { slow = "build/l1_bank/$views/l1_bank_slow.lib", typical = "build/l1_bank/$views/l1_bank_typical.lib", fast = "build/l1_bank/$views/l1_bank_fast.lib" }

[[macro]]
name = "l1_resp"
lef = "build/l1_resp/$views/l1_resp.lef"
gds = "build/l1_resp/eco/l1_resp.gds"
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

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL holds only bits 1:0 and every other register is read-only, so the APB write data above bit 1 is never read"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "Both resets are asserted asynchronously and reach nothing but sync_2ff chains, in every mode, since no test bypass goes around them. rst_n enters u_core_reset, and apb_rst_n enters u_apb_reset on apb_clk and u_apb.u_apb_reset_sync on clk, which tells the core side that the APB domain is in reset."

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

[[coverage.exclude]]
module = "sd_control"
text = ["default: begin"]
reason = "The state register holds one of three codes of a two-bit type and is reset to IDLE, so no input leads to the fourth code. The default only sends a corrupted state back to IDLE."

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_local_n = test_mode ? rst_sync_n : rst_q;"]
reason = "test_mode is held at 0 in functional operation (interface specification, section Ports) and is 1 only in scan test. The arm bypasses the reset register for scan capture, which the functional testbench does not model."

[[coverage.exclude]]
module = "l1_bank"
text = ["assign rst_int_n = test_mode ? rst_n : rst_q;"]
reason = "test_mode is held at 0 in functional operation (interface specification, section Ports) and is 1 only in scan test. The arm bypasses the reset register for scan capture, which the functional testbench does not model."

[[coverage.exclude]]
module = "l1_resp"
text = ["assign rst_int_n = test_mode ? rst_n : rst_q;"]
reason = "test_mode is held at 0 in functional operation (interface specification, section Ports) and is 1 only in scan test. The arm bypasses the reset register for scan capture, which the functional testbench does not model."
