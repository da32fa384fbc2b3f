include = "signoff/tmu_bank.limits.toml"
design = "designs/tmu_bank.json"

[files]
synth = "build/tmu_bank/synth.v"
def = "build/tmu_bank/final.def"
gds = "build/tmu_bank/final.gds"

# texel data and tags, with the models of their wrappers' memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

# the top's memories, which the bench around the bank instantiates
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# the top's memories, for the top-level testbench that tests the bank in place
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# port budgets: the scan chain at the shift budget, every other port at 150 ps
# of the cycle on each side (constraints/tmu_bank.sdc gives the derivation)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/tmu_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_bank.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after the first placement; the RTL ties scan_out low"

# power window, by the bench's FIGURE pairs (load or idle)
[vars]
window = "load"

[power]
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
