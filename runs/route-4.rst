route-4: the bank's sign-off again, with power in the load window
=================================================================

The layout of route-3, with the configuration of commit 18287e1 (the power
window chosen by a variable, the load window by default), and
`signoff run signoff/tmu_bank.toml --record` again. It gave **SIGNOFF PASS
tmu_bank: 27 passed** (excerpt in `signoff/tmu_bank-route-4.txt`) and
renewed the row of `runs/signoff.csv`.

==================  ==============  ==============  ======
figure              route-3         route-4         limit
==================  ==============  ==============  ======
power               20.55 mW        25.75 mW
                    (whole run)     (load window)
IR drop, VDD        0.51%           0.63% (4.4 mV)  1%
setup slack, SS     +27.2 ps        +27.2 ps        0
hold slack, FF      +12.1 ps        +12.1 ps        0
==================  ==============  ==============  ======

Measured over the load window alone, the workload draws more power than over
the whole run, which also holds the warm-up and the idle stretch, so the IR
drop rises with it and still meets the bank's share.
