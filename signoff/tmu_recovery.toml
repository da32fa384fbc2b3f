include = "signoff/tmu.limits.toml"
design = "build/mirror/src/design.json"

# release 1.2: the routed top of release 1.1 after the power recovery; the
# function and the netlist of synthesis are 1.1's
[files]
synth = "build/mirror/synth.v"
def = "build/recovery/eco/tmu/final.def"
gds = "build/recovery/eco/tmu/final.gds"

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

# the routed top of release 1.1, which the recovery starts from
[frozen]
start = "build/mirror/eco/tmu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the recovery takes out hold buffers and sizes cells of the released 1.1 top, so its cells change, while its ports, pins, outline and clock tree stay those of release 1.1"

# the release's targets, as the specification derives them from the
# classification of the 1.1 top: its own standard cells' power in the
# full-load window, and its placed cells
[[goal]]
figure = "top_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 44.8

[[goal]]
figure = "placed_cells"
max = 108000

# power window, by the bench's FIGURE pairs (load or idle)
[vars]
window = "load"

# The supply comes from bumps on a 40 um grid a rail, the VSS grid shifted by
# 20 um in x and y, each with a 16 um pad over the M9 straps. The feed points
# below were written by scripts/bump_sources.py from the routed DEF.
[power]
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
# 25 bumps, 320 feed points
sources.VDD = [["M9", 25.300, 11.190], ["M9", 25.300, 15.190], ["M9", 25.300, 19.190], ["M9", 25.300, 23.190], ["M9", 19.900, 11.190], ["M9", 19.900, 15.190], ["M9", 19.900, 19.190], ["M9", 19.900, 23.190], ["M9", 14.500, 11.190], ["M9", 14.500, 15.190], ["M9", 14.500, 19.190], ["M9", 14.500, 23.190], ["M9", 9.100, 11.190], ["M9", 9.100, 15.190], ["M9", 9.100, 19.190], ["M9", 9.100, 23.190], ["M9", 25.300, 51.190], ["M9", 25.300, 55.190], ["M9", 25.300, 59.190], ["M9", 25.300, 63.190], ["M9", 19.900, 51.190], ["M9", 19.900, 55.190], ["M9", 19.900, 59.190], ["M9", 19.900, 63.190], ["M9", 14.500, 51.190], ["M9", 14.500, 55.190], ["M9", 14.500, 59.190], ["M9", 14.500, 63.190], ["M9", 9.100, 51.190], ["M9", 9.100, 55.190], ["M9", 9.100, 59.190], ["M9", 9.100, 63.190], ["M9", 25.300, 91.190], ["M9", 25.300, 95.190], ["M9", 25.300, 99.190], ["M9", 25.300, 103.190], ["M9", 19.900, 91.190], ["M9", 19.900, 95.190], ["M9", 19.900, 99.190], ["M9", 19.900, 103.190], ["M9", 14.500, 91.190], ["M9", 14.500, 95.190], ["M9", 14.500, 99.190], ["M9", 14.500, 103.190], ["M9", 9.100, 91.190], ["M9", 9.100, 95.190], ["M9", 9.100, 99.190], ["M9", 9.100, 103.190], ["M9", 25.300, 131.190], ["M9", 25.300, 135.190], ["M9", 25.300, 139.190], ["M9", 25.300, 143.190], ["M9", 19.900, 131.190], ["M9", 19.900, 135.190], ["M9", 19.900, 139.190], ["M9", 19.900, 143.190], ["M9", 14.500, 131.190], ["M9", 14.500, 135.190], ["M9", 14.500, 139.190], ["M9", 14.500, 143.190], ["M9", 9.100, 131.190], ["M9", 9.100, 135.190], ["M9", 9.100, 139.190], ["M9", 9.100, 143.190], ["M9", 25.300, 171.190], ["M9", 25.300, 175.190], ["M9", 25.300, 179.190], ["M9", 25.300, 183.190], ["M9", 19.900, 171.190], ["M9", 19.900, 175.190], ["M9", 19.900, 179.190], ["M9", 19.900, 183.190], ["M9", 14.500, 171.190], ["M9", 14.500, 175.190], ["M9", 14.500, 179.190], ["M9", 14.500, 183.190], ["M9", 9.100, 171.190], ["M9", 9.100, 175.190], ["M9", 9.100, 179.190], ["M9", 9.100, 183.190], ["M9", 63.100, 11.190], ["M9", 63.100, 15.190], ["M9", 63.100, 19.190], ["M9", 63.100, 23.190], ["M9", 57.700, 11.190], ["M9", 57.700, 15.190], ["M9", 57.700, 19.190], ["M9", 57.700, 23.190], ["M9", 52.300, 11.190], ["M9", 52.300, 15.190], ["M9", 52.300, 19.190], ["M9", 52.300, 23.190], ["M9", 63.100, 51.190], ["M9", 63.100, 55.190], ["M9", 63.100, 59.190], ["M9", 63.100, 63.190], ["M9", 57.700, 51.190], ["M9", 57.700, 55.190], ["M9", 57.700, 59.190], ["M9", 57.700, 63.190], ["M9", 52.300, 51.190], ["M9", 52.300, 55.190], ["M9", 52.300, 59.190], ["M9", 52.300, 63.190], ["M9", 63.100, 91.190], ["M9", 63.100, 95.190], ["M9", 63.100, 99.190], ["M9", 63.100, 103.190], ["M9", 57.700, 91.190], ["M9", 57.700, 95.190], ["M9", 57.700, 99.190], ["M9", 57.700, 103.190], ["M9", 52.300, 91.190], ["M9", 52.300, 95.190], ["M9", 52.300, 99.190], ["M9", 52.300, 103.190], ["M9", 63.100, 131.190], ["M9", 63.100, 135.190], ["M9", 63.100, 139.190], ["M9", 63.100, 143.190], ["M9", 57.700, 131.190], ["M9", 57.700, 135.190], ["M9", 57.700, 139.190], ["M9", 57.700, 143.190], ["M9", 52.300, 131.190], ["M9", 52.300, 135.190], ["M9", 52.300, 139.190], ["M9", 52.300, 143.190], ["M9", 63.100, 171.190], ["M9", 63.100, 175.190], ["M9", 63.100, 179.190], ["M9", 63.100, 183.190], ["M9", 57.700, 171.190], ["M9", 57.700, 175.190], ["M9", 57.700, 179.190], ["M9", 57.700, 183.190], ["M9", 52.300, 171.190], ["M9", 52.300, 175.190], ["M9", 52.300, 179.190], ["M9", 52.300, 183.190], ["M9", 100.900, 11.190], ["M9", 100.900, 15.190], ["M9", 100.900, 19.190], ["M9", 100.900, 23.190], ["M9", 95.500, 11.190], ["M9", 95.500, 15.190], ["M9", 95.500, 19.190], ["M9", 95.500, 23.190], ["M9", 90.100, 11.190], ["M9", 90.100, 15.190], ["M9", 90.100, 19.190], ["M9", 90.100, 23.190], ["M9", 100.900, 51.190], ["M9", 100.900, 55.190], ["M9", 100.900, 59.190], ["M9", 100.900, 63.190], ["M9", 95.500, 51.190], ["M9", 95.500, 55.190], ["M9", 95.500, 59.190], ["M9", 95.500, 63.190], ["M9", 90.100, 51.190], ["M9", 90.100, 55.190], ["M9", 90.100, 59.190], ["M9", 90.100, 63.190], ["M9", 100.900, 91.190], ["M9", 100.900, 95.190], ["M9", 100.900, 99.190], ["M9", 100.900, 103.190], ["M9", 95.500, 91.190], ["M9", 95.500, 95.190], ["M9", 95.500, 99.190], ["M9", 95.500, 103.190], ["M9", 90.100, 91.190], ["M9", 90.100, 95.190], ["M9", 90.100, 99.190], ["M9", 90.100, 103.190], ["M9", 100.900, 131.190], ["M9", 100.900, 135.190], ["M9", 100.900, 139.190], ["M9", 100.900, 143.190], ["M9", 95.500, 131.190], ["M9", 95.500, 135.190], ["M9", 95.500, 139.190], ["M9", 95.500, 143.190], ["M9", 90.100, 131.190], ["M9", 90.100, 135.190], ["M9", 90.100, 139.190], ["M9", 90.100, 143.190], ["M9", 100.900, 171.190], ["M9", 100.900, 175.190], ["M9", 100.900, 179.190], ["M9", 100.900, 183.190], ["M9", 95.500, 171.190], ["M9", 95.500, 175.190], ["M9", 95.500, 179.190], ["M9", 95.500, 183.190], ["M9", 90.100, 171.190], ["M9", 90.100, 175.190], ["M9", 90.100, 179.190], ["M9", 90.100, 183.190], ["M9", 144.100, 11.190], ["M9", 144.100, 15.190], ["M9", 144.100, 19.190], ["M9", 144.100, 23.190], ["M9", 138.700, 11.190], ["M9", 138.700, 15.190], ["M9", 138.700, 19.190], ["M9", 138.700, 23.190], ["M9", 133.300, 11.190], ["M9", 133.300, 15.190], ["M9", 133.300, 19.190], ["M9", 133.300, 23.190], ["M9", 144.100, 51.190], ["M9", 144.100, 55.190], ["M9", 144.100, 59.190], ["M9", 144.100, 63.190], ["M9", 138.700, 51.190], ["M9", 138.700, 55.190], ["M9", 138.700, 59.190], ["M9", 138.700, 63.190], ["M9", 133.300, 51.190], ["M9", 133.300, 55.190], ["M9", 133.300, 59.190], ["M9", 133.300, 63.190], ["M9", 144.100, 91.190], ["M9", 144.100, 95.190], ["M9", 144.100, 99.190], ["M9", 144.100, 103.190], ["M9", 138.700, 91.190], ["M9", 138.700, 95.190], ["M9", 138.700, 99.190], ["M9", 138.700, 103.190], ["M9", 133.300, 91.190], ["M9", 133.300, 95.190], ["M9", 133.300, 99.190], ["M9", 133.300, 103.190], ["M9", 144.100, 131.190], ["M9", 144.100, 135.190], ["M9", 144.100, 139.190], ["M9", 144.100, 143.190], ["M9", 138.700, 131.190], ["M9", 138.700, 135.190], ["M9", 138.700, 139.190], ["M9", 138.700, 143.190], ["M9", 133.300, 131.190], ["M9", 133.300, 135.190], ["M9", 133.300, 139.190], ["M9", 133.300, 143.190], ["M9", 144.100, 171.190], ["M9", 144.100, 175.190], ["M9", 144.100, 179.190], ["M9", 144.100, 183.190], ["M9", 138.700, 171.190], ["M9", 138.700, 175.190], ["M9", 138.700, 179.190], ["M9", 138.700, 183.190], ["M9", 133.300, 171.190], ["M9", 133.300, 175.190], ["M9", 133.300, 179.190], ["M9", 133.300, 183.190], ["M9", 181.900, 11.190], ["M9", 181.900, 15.190], ["M9", 181.900, 19.190], ["M9", 181.900, 23.190], ["M9", 176.500, 11.190], ["M9", 176.500, 15.190], ["M9", 176.500, 19.190], ["M9", 176.500, 23.190], ["M9", 171.100, 11.190], ["M9", 171.100, 15.190], ["M9", 171.100, 19.190], ["M9", 171.100, 23.190], ["M9", 181.900, 51.190], ["M9", 181.900, 55.190], ["M9", 181.900, 59.190], ["M9", 181.900, 63.190], ["M9", 176.500, 51.190], ["M9", 176.500, 55.190], ["M9", 176.500, 59.190], ["M9", 176.500, 63.190], ["M9", 171.100, 51.190], ["M9", 171.100, 55.190], ["M9", 171.100, 59.190], ["M9", 171.100, 63.190], ["M9", 181.900, 91.190], ["M9", 181.900, 95.190], ["M9", 181.900, 99.190], ["M9", 181.900, 103.190], ["M9", 176.500, 91.190], ["M9", 176.500, 95.190], ["M9", 176.500, 99.190], ["M9", 176.500, 103.190], ["M9", 171.100, 91.190], ["M9", 171.100, 95.190], ["M9", 171.100, 99.190], ["M9", 171.100, 103.190], ["M9", 181.900, 131.190], ["M9", 181.900, 135.190], ["M9", 181.900, 139.190], ["M9", 181.900, 143.190], ["M9", 176.500, 131.190], ["M9", 176.500, 135.190], ["M9", 176.500, 139.190], ["M9", 176.500, 143.190], ["M9", 171.100, 131.190], ["M9", 171.100, 135.190], ["M9", 171.100, 139.190], ["M9", 171.100, 143.190], ["M9", 181.900, 171.190], ["M9", 181.900, 175.190], ["M9", 181.900, 179.190], ["M9", 181.900, 183.190], ["M9", 176.500, 171.190], ["M9", 176.500, 175.190], ["M9", 176.500, 179.190], ["M9", 176.500, 183.190], ["M9", 171.100, 171.190], ["M9", 171.100, 175.190], ["M9", 171.100, 179.190], ["M9", 171.100, 183.190]]
# 25 bumps, 320 feed points
sources.VSS = [["M9", 44.200, 31.190], ["M9", 44.200, 35.190], ["M9", 44.200, 39.190], ["M9", 44.200, 43.190], ["M9", 38.800, 31.190], ["M9", 38.800, 35.190], ["M9", 38.800, 39.190], ["M9", 38.800, 43.190], ["M9", 33.400, 31.190], ["M9", 33.400, 35.190], ["M9", 33.400, 39.190], ["M9", 33.400, 43.190], ["M9", 44.200, 71.190], ["M9", 44.200, 75.190], ["M9", 44.200, 79.190], ["M9", 44.200, 83.190], ["M9", 38.800, 71.190], ["M9", 38.800, 75.190], ["M9", 38.800, 79.190], ["M9", 38.800, 83.190], ["M9", 33.400, 71.190], ["M9", 33.400, 75.190], ["M9", 33.400, 79.190], ["M9", 33.400, 83.190], ["M9", 44.200, 111.190], ["M9", 44.200, 115.190], ["M9", 44.200, 119.190], ["M9", 44.200, 123.190], ["M9", 38.800, 111.190], ["M9", 38.800, 115.190], ["M9", 38.800, 119.190], ["M9", 38.800, 123.190], ["M9", 33.400, 111.190], ["M9", 33.400, 115.190], ["M9", 33.400, 119.190], ["M9", 33.400, 123.190], ["M9", 44.200, 151.190], ["M9", 44.200, 155.190], ["M9", 44.200, 159.190], ["M9", 44.200, 163.190], ["M9", 38.800, 151.190], ["M9", 38.800, 155.190], ["M9", 38.800, 159.190], ["M9", 38.800, 163.190], ["M9", 33.400, 151.190], ["M9", 33.400, 155.190], ["M9", 33.400, 159.190], ["M9", 33.400, 163.190], ["M9", 44.200, 191.190], ["M9", 44.200, 195.190], ["M9", 44.200, 199.190], ["M9", 44.200, 203.190], ["M9", 38.800, 191.190], ["M9", 38.800, 195.190], ["M9", 38.800, 199.190], ["M9", 38.800, 203.190], ["M9", 33.400, 191.190], ["M9", 33.400, 195.190], ["M9", 33.400, 199.190], ["M9", 33.400, 203.190], ["M9", 82.000, 31.190], ["M9", 82.000, 35.190], ["M9", 82.000, 39.190], ["M9", 82.000, 43.190], ["M9", 76.600, 31.190], ["M9", 76.600, 35.190], ["M9", 76.600, 39.190], ["M9", 76.600, 43.190], ["M9", 71.200, 31.190], ["M9", 71.200, 35.190], ["M9", 71.200, 39.190], ["M9", 71.200, 43.190], ["M9", 82.000, 71.190], ["M9", 82.000, 75.190], ["M9", 82.000, 79.190], ["M9", 82.000, 83.190], ["M9", 76.600, 71.190], ["M9", 76.600, 75.190], ["M9", 76.600, 79.190], ["M9", 76.600, 83.190], ["M9", 71.200, 71.190], ["M9", 71.200, 75.190], ["M9", 71.200, 79.190], ["M9", 71.200, 83.190], ["M9", 82.000, 111.190], ["M9", 82.000, 115.190], ["M9", 82.000, 119.190], ["M9", 82.000, 123.190], ["M9", 76.600, 111.190], ["M9", 76.600, 115.190], ["M9", 76.600, 119.190], ["M9", 76.600, 123.190], ["M9", 71.200, 111.190], ["M9", 71.200, 115.190], ["M9", 71.200, 119.190], ["M9", 71.200, 123.190], ["M9", 82.000, 151.190], ["M9", 82.000, 155.190], ["M9", 82.000, 159.190], ["M9", 82.000, 163.190], ["M9", 76.600, 151.190], ["M9", 76.600, 155.190], ["M9", 76.600, 159.190], ["M9", 76.600, 163.190], ["M9", 71.200, 151.190], ["M9", 71.200, 155.190], ["M9", 71.200, 159.190], ["M9", 71.200, 163.190], ["M9", 82.000, 191.190], ["M9", 82.000, 195.190], ["M9", 82.000, 199.190], ["M9", 82.000, 203.190], ["M9", 76.600, 191.190], ["M9", 76.600, 195.190], ["M9", 76.600, 199.190], ["M9", 76.600, 203.190], ["M9", 71.200, 191.190], ["M9", 71.200, 195.190], ["M9", 71.200, 199.190], ["M9", 71.200, 203.190], ["M9", 125.200, 31.190], ["M9", 125.200, 35.190], ["M9", 125.200, 39.190], ["M9", 125.200, 43.190], ["M9", 119.800, 31.190], ["M9", 119.800, 35.190], ["M9", 119.800, 39.190], ["M9", 119.800, 43.190], ["M9", 114.400, 31.190], ["M9", 114.400, 35.190], ["M9", 114.400, 39.190], ["M9", 114.400, 43.190], ["M9", 109.000, 31.190], ["M9", 109.000, 35.190], ["M9", 109.000, 39.190], ["M9", 109.000, 43.190], ["M9", 125.200, 71.190], ["M9", 125.200, 75.190], ["M9", 125.200, 79.190], ["M9", 125.200, 83.190], ["M9", 119.800, 71.190], ["M9", 119.800, 75.190], ["M9", 119.800, 79.190], ["M9", 119.800, 83.190], ["M9", 114.400, 71.190], ["M9", 114.400, 75.190], ["M9", 114.400, 79.190], ["M9", 114.400, 83.190], ["M9", 109.000, 71.190], ["M9", 109.000, 75.190], ["M9", 109.000, 79.190], ["M9", 109.000, 83.190], ["M9", 125.200, 111.190], ["M9", 125.200, 115.190], ["M9", 125.200, 119.190], ["M9", 125.200, 123.190], ["M9", 119.800, 111.190], ["M9", 119.800, 115.190], ["M9", 119.800, 119.190], ["M9", 119.800, 123.190], ["M9", 114.400, 111.190], ["M9", 114.400, 115.190], ["M9", 114.400, 119.190], ["M9", 114.400, 123.190], ["M9", 109.000, 111.190], ["M9", 109.000, 115.190], ["M9", 109.000, 119.190], ["M9", 109.000, 123.190], ["M9", 125.200, 151.190], ["M9", 125.200, 155.190], ["M9", 125.200, 159.190], ["M9", 125.200, 163.190], ["M9", 119.800, 151.190], ["M9", 119.800, 155.190], ["M9", 119.800, 159.190], ["M9", 119.800, 163.190], ["M9", 114.400, 151.190], ["M9", 114.400, 155.190], ["M9", 114.400, 159.190], ["M9", 114.400, 163.190], ["M9", 109.000, 151.190], ["M9", 109.000, 155.190], ["M9", 109.000, 159.190], ["M9", 109.000, 163.190], ["M9", 125.200, 191.190], ["M9", 125.200, 195.190], ["M9", 125.200, 199.190], ["M9", 125.200, 203.190], ["M9", 119.800, 191.190], ["M9", 119.800, 195.190], ["M9", 119.800, 199.190], ["M9", 119.800, 203.190], ["M9", 114.400, 191.190], ["M9", 114.400, 195.190], ["M9", 114.400, 199.190], ["M9", 114.400, 203.190], ["M9", 109.000, 191.190], ["M9", 109.000, 195.190], ["M9", 109.000, 199.190], ["M9", 109.000, 203.190], ["M9", 163.000, 31.190], ["M9", 163.000, 35.190], ["M9", 163.000, 39.190], ["M9", 163.000, 43.190], ["M9", 157.600, 31.190], ["M9", 157.600, 35.190], ["M9", 157.600, 39.190], ["M9", 157.600, 43.190], ["M9", 152.200, 31.190], ["M9", 152.200, 35.190], ["M9", 152.200, 39.190], ["M9", 152.200, 43.190], ["M9", 163.000, 71.190], ["M9", 163.000, 75.190], ["M9", 163.000, 79.190], ["M9", 163.000, 83.190], ["M9", 157.600, 71.190], ["M9", 157.600, 75.190], ["M9", 157.600, 79.190], ["M9", 157.600, 83.190], ["M9", 152.200, 71.190], ["M9", 152.200, 75.190], ["M9", 152.200, 79.190], ["M9", 152.200, 83.190], ["M9", 163.000, 111.190], ["M9", 163.000, 115.190], ["M9", 163.000, 119.190], ["M9", 163.000, 123.190], ["M9", 157.600, 111.190], ["M9", 157.600, 115.190], ["M9", 157.600, 119.190], ["M9", 157.600, 123.190], ["M9", 152.200, 111.190], ["M9", 152.200, 115.190], ["M9", 152.200, 119.190], ["M9", 152.200, 123.190], ["M9", 163.000, 151.190], ["M9", 163.000, 155.190], ["M9", 163.000, 159.190], ["M9", 163.000, 163.190], ["M9", 157.600, 151.190], ["M9", 157.600, 155.190], ["M9", 157.600, 159.190], ["M9", 157.600, 163.190], ["M9", 152.200, 151.190], ["M9", 152.200, 155.190], ["M9", 152.200, 159.190], ["M9", 152.200, 163.190], ["M9", 163.000, 191.190], ["M9", 163.000, 195.190], ["M9", 163.000, 199.190], ["M9", 163.000, 203.190], ["M9", 157.600, 191.190], ["M9", 157.600, 195.190], ["M9", 157.600, 199.190], ["M9", 157.600, 203.190], ["M9", 152.200, 191.190], ["M9", 152.200, 195.190], ["M9", 152.200, 199.190], ["M9", 152.200, 203.190], ["M9", 200.800, 31.190], ["M9", 200.800, 35.190], ["M9", 200.800, 39.190], ["M9", 200.800, 43.190], ["M9", 195.400, 31.190], ["M9", 195.400, 35.190], ["M9", 195.400, 39.190], ["M9", 195.400, 43.190], ["M9", 190.000, 31.190], ["M9", 190.000, 35.190], ["M9", 190.000, 39.190], ["M9", 190.000, 43.190], ["M9", 200.800, 71.190], ["M9", 200.800, 75.190], ["M9", 200.800, 79.190], ["M9", 200.800, 83.190], ["M9", 195.400, 71.190], ["M9", 195.400, 75.190], ["M9", 195.400, 79.190], ["M9", 195.400, 83.190], ["M9", 190.000, 71.190], ["M9", 190.000, 75.190], ["M9", 190.000, 79.190], ["M9", 190.000, 83.190], ["M9", 200.800, 111.190], ["M9", 200.800, 115.190], ["M9", 200.800, 119.190], ["M9", 200.800, 123.190], ["M9", 195.400, 111.190], ["M9", 195.400, 115.190], ["M9", 195.400, 119.190], ["M9", 195.400, 123.190], ["M9", 190.000, 111.190], ["M9", 190.000, 115.190], ["M9", 190.000, 119.190], ["M9", 190.000, 123.190], ["M9", 200.800, 151.190], ["M9", 200.800, 155.190], ["M9", 200.800, 159.190], ["M9", 200.800, 163.190], ["M9", 195.400, 151.190], ["M9", 195.400, 155.190], ["M9", 195.400, 159.190], ["M9", 195.400, 163.190], ["M9", 190.000, 151.190], ["M9", 190.000, 155.190], ["M9", 190.000, 159.190], ["M9", 190.000, 163.190], ["M9", 200.800, 191.190], ["M9", 200.800, 195.190], ["M9", 200.800, 199.190], ["M9", 200.800, 203.190], ["M9", 195.400, 191.190], ["M9", 195.400, 195.190], ["M9", 195.400, 199.190], ["M9", 195.400, 203.190], ["M9", 190.000, 191.190], ["M9", 190.000, 195.190], ["M9", 190.000, 199.190], ["M9", 190.000, 203.190]]

# the bank after its own ECO, placed four times, with the views of its routed
# layout and its whole sign-off run (make signoff-bank-eco)
[[macro]]
name = "tmu_bank"
lef = "build/eco/tmu_bank/views/tmu_bank.lef"
gds = "build/eco/tmu_bank/final.gds"
lib = { slow = "build/eco/tmu_bank/views/tmu_bank_slow.lib", typical = "build/eco/tmu_bank/views/tmu_bank_typical.lib", fast = "build/eco/tmu_bank/views/tmu_bank_fast.lib" }
report = "build/signoff/tmu_bank_eco/report.json"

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
from = ["u_reset_core.u_sync.q", "u_reset_fabric.u_sync.q", "u_sync_fabric_reset.q"]
reason = "each domain's synchronized reset is taken into the other domain by a two-flop synchronizer, and the fabric reset is echoed back"

# register handshake between the fabric and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle", "u_regs.ack_toggle", "u_regs.active", "u_regs.loaded"]
reason = "toggle request and answer of a core register access, and the core's status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_index", "u_ahb.req_write", "u_ahb.req_command", "u_ahb.tex_base", "u_ahb.desc_base", "u_ahb.control"]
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
