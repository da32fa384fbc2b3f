Bank: whole sign-off run at the frozen RTL (run bank-signoff-2)
================================================================

``signoff run signoff/tmu_bank.toml -j 4 --out build/signoff/tmu_bank`` ran at
commit e4be4ca on the bank's routed layout of run route-3, which no later change
touched (the bank's synthesis ran again after the synthesis script changed,
and gave the same netlist, so no stage after it ran). It took about 18
minutes and gave::

    SIGNOFF PASS tmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal those of run route-4 (record: 23 of 23 within 2%): setup
+27.2 ps at SS, hold +12.1 ps at FF, 130 ps clock latency and 18.8 ps skew,
IR drop 0.63%, 25.75 mW over the load window, 14,802 logic cells, mutants 30
of 30 and 17 of 20. The check lines are in
``signoff/tmu_bank-bank-signoff-2.txt``.

With this run and run top-signoff-1 in their default folders, ``make
ir-share`` and ``make flat-timing`` ran with their default paths and gave
the figures of run flat-2 and of the IR shares in ``top-route-3.rst``
(sum 1.81% on VDD and 1.35% on VSS). ``make ir-share-fault`` passed, its
script failing on the bank's run given as the top.
