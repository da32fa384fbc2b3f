# Texture mapping unit, top level: the specification's limits.

kind = "block"
kit = "asap7"
# The first syntheses at TEXELS_PER_BANK = 4 put the required function (16 taps
# and 16 channels weighted a cycle, with the mip weight and 1/N applied at full
# precision in the accumulators) at about 77,000 top-level cells, not the
# 20,000 first estimated, so the planned size is corrected to 77,000.
cells = 154000                  # twice the planned 77,000 top-level cells; the banks are hardened blocks

[limits]
ir_drop_pct = 2.0               # the top's share of 3% a rail; a bank takes the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 6.0, fakeregfile_128x64 = 3.0 }

# core clock and fabric clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.080]

# both clocks in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.080]

# port budgets by interface
[[timing.port]]
name = ["shd_req_*", "shd_rsp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["mem_req_*", "mem_fill_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port: driver and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput, scaled to the sizing parameter (1024 cycles each at four texels a bank)
[[goal]]
figure = "bilinear_rate"
value = "bench_bilinear_cycles * bench_texels_per_bank / 4096"
max = 1.01

[[goal]]
figure = "trilinear_rate"
value = "bench_trilinear_cycles * bench_texels_per_bank / 4096"
max = 1.01

[[goal]]
figure = "aniso_rate"
value = "bench_aniso_cycles * bench_texels_per_bank / 4096"
max = 1.01

[[goal]]
figure = "bench_texels_per_bank"
min = 2
max = 4

# the outline frozen at RTL freeze: 214.38 um square, from 54% starting
# utilization in each bank and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 45960
