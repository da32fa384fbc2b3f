route-3: the bank signed off
============================

The bank from synthesis to GDS with the memory grid of commit 338fad2, then
`signoff run signoff/tmu_bank.toml --record --out build/signoff/tmu_bank-full3`
on that layout and the testbench of commit c137850. The run gave
**SIGNOFF PASS tmu_bank: 27 passed** (excerpt in
`signoff/tmu_bank-route-3.txt`), and wrote the row of `runs/signoff.csv`.

=====================  ==============  ==============  =====================
figure                 route-2         route-3         limit
=====================  ==============  ==============  =====================
IR drop, VDD           1.58% (11.1 mV) 0.51% (3.6 mV)  1% (the bank's share)
setup slack, SS        +30.3 ps        +27.2 ps        0
hold slack, FF         +14.1 ps        +12.1 ps        0
clock latency, SS      132 ps          130 ps          250 ps in the plan's split
clock skew             13.9 ps         18.8 ps         100 ps
port skew              8.7 ps          11.1 ps         30 ps
power, workload        20.55 mW        20.55 mW
router violations      0               0               0
=====================  ==============  ==============  =====================

The memories' own M5 stripes at 1.35 um cut the drop at the tag memory to a
third. The bank then passed every check that applies: the testbench and its
mutants in place at the top, coverage, gate-level simulation from random
starts, equivalence with the synthesized netlist and with the RTL, crossings,
timing at SS, TT and FF in both modes, clocks, electrical rules, placement,
grid, routing, DRC, LVS, power and IR drop.

What the pass leaves out, by the command's own notes: the memories' timing
views are typical only, so paths through them are estimates; `rtl` rests 320
of 5,669 compare points on random cycles; DRC ran on 36 of the die's 63
windows, with 10,823 markers in rules that stock blocks also break; the
memories are black boxes in LVS.
