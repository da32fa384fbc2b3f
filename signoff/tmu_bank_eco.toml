include = "signoff/tmu_bank.limits.toml"
design = "designs/tmu_bank.json"

# the routed bank after the ECO onto the kit update; the netlist of synthesis is the bank's own
[files]
synth = "build/tmu_bank/synth.v"
def = "build/eco/tmu_bank/final.def"
gds = "build/eco/tmu_bank/final.gds"

# the kit update's extraction rules, one set for every corner
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_SS.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_TT.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_FF.rules"

# the signed-off layout that the ECO starts from
[frozen]
start = "build/tmu_bank/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the ECO onto the kit update may only resize and buffer, so that the bank keeps its function, its pins and the outline that the top's floorplan holds"

# At least 85% of the bank's cells keep their master and place: the cells
# of the start that were not removed, resized or moved, over every cell of
# the start and every added one. A cell that is both resized and moved
# counts twice, so the share can only read low.
[[goal]]
figure = "eco_kept_share"
value = "(placed_cells - cells_added - cells_resized - cells_moved) / (placed_cells + cells_removed)"
min = 0.85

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
