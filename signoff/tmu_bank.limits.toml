# Texel bank partition, placed four times: the specification's limits.

kind = "block"
kit = "asap7"
# At the largest accepted TEXELS_PER_BANK (4) a bank synthesizes to about
# 15,000 cells, not the 22,000 first estimated, so the planned size is
# corrected to 15,000.
cells = 30000                   # twice the planned 15,000 cells a bank

[limits]
ir_drop_pct = 1.0               # the bank's share of 3% a rail; the top takes the other 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram_32x46 = 1.0 }

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the outline frozen at RTL freeze: 60.912 x 87.48 um, from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5330
