# Texel bank partition, placed four times: the specification's limits.

kind = "block"
kit = "asap7"
cells = 44000                   # twice the planned 22,000 cells a bank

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
