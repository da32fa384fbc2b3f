bench-2: the testbench passes, and its first mutants
====================================================

`signoff run signoff/tmu.toml --only lock,design,bench,mutants` on the RTL of
commit 1dd337e.

All sixteen bench items passed: the twelve runs, with every result equal to
the reference model's, and the run items of design.json. The workload gave::

    figures: bench_texels_per_bank=4 bench_bilinear_cycles=1024
    bench_trilinear_cycles=1023 bench_aniso_cycles=1017

The trilinear and anisotropic figures count from the first to the last result
plus one, so the ideal is 2 x 511 + 1 = 1023 and 8 x 127 + 1 = 1017.

The mutants check failed on the draw over all modules, 25 of 30 caught against
26 needed (311 s). The control draw passed. The survivors:

==============================================================  ==============================================
survivor                                                         reading
==============================================================  ==============================================
bank gate enable: `!rst_n` stuck at 0                            the LOAD flush hides a bank that missed its reset
bank lane: bit 5 of the BC1 one-third sum inverted               below the bits kept after the shift; a carry
                                                                 reaches them only for rare colors
request input idle: `state_next == LOOKUP` stuck at 1            a LOAD that starts during traffic is not tested
result buffer: `!rsp_valid` stuck at 0                           costs only rewinds under backpressure
bank 0 gate: `scan_en` stuck at 1                                changes only the clock's power
bank fill way: `allocate` stuck at 1 (control)                   not yet read
miss merge: `entry_beats == 0` stuck at 1 (control)              a late merge, which the replay rule never makes
request input: `fill_done` stuck at 0 (control)                  not yet read
bank 1: `s1_head` stuck at 1 (control)                           every part may fill; results stay right
==============================================================  ==============================================

These need better tests: a LOAD in mid-traffic, a check that no memory
request leaves before a quad is accepted, and BC1 colors that reach the carry.
`tmu:mutants` stands in signoff/pending until then.
