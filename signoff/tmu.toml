include = "signoff/tmu.limits.toml"
design = "design.json"

[files]
synth = "build/tmu/synth.v"
def = "build/tmu/final.def"
gds = "build/tmu/final.gds"

# the bank, hardened and placed four times, with the views of its routed layout
[[macro]]
name = "tmu_bank"
lef = "build/tmu_bank/route/views/tmu_bank.lef"
gds = "build/tmu_bank/final.gds"
lib = { slow = "build/tmu_bank/route/views/tmu_bank_slow.lib", typical = "build/tmu_bank/route/views/tmu_bank_typical.lib", fast = "build/tmu_bank/route/views/tmu_bank_fast.lib" }

# memories inside the bank
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

# descriptor cache and tap queue, whose shipped models are a stub and a wrong one
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# the scan ports outside shift mode, at the memory side's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[mode]]
name = "func"
sdc = ["constraints/tmu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in" = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops become scan flops after the floorplan and one chain through the top and the four banks is stitched by location after the first placement, so each bank's scan_in is fed by the top's chain rather than by the RTL's daisy chain; it carries data only in shift, so it is held in both designs"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each outside reset enters only its own two-flop synchronizer (u_reset_core, u_reset_fabric)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.u_sync.stage2", "u_reset_fabric.u_sync.stage2", "u_sync_fabric_reset.stage2"]
reason = "each domain's synchronized reset is taken into the other domain by a two-flop synchronizer, and the fabric reset is echoed back"

# register handshake between the fabric and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle", "u_regs.ack_toggle", "u_regs.active", "u_regs.loaded"]
reason = "toggle request and answer of a core register access, and the core's status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_index", "u_ahb.req_write", "u_ahb.req_command", "u_ahb.tex_base", "u_ahb.desc_base"]
reason = "held by the fabric from the request toggle until the answer; the core takes them when its synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_data"]
reason = "held by the core from its answer toggle on; the AHB slave takes it when the synchronized answer arrives"

# AHB-Lite inputs that this slave never needs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the register window is 256 bytes, burst, protection and lock change nothing for single 32-bit registers, and SEQ and NONSEQ transfers are taken alike"
