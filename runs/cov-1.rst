cov-1: coverage of the RTL by the testbench
===========================================

`signoff run signoff/tmu.toml --only coverage` on the RTL and testbench of
commit 5dbccad: PASS, 3 of 3 items, in 198 s.

==========  ========  =====
figure      measured  bar
==========  ========  =====
lines       98.5%     90%
branches    97.6%     90%
==========  ========  =====

Seven points in constant functions or in code that constants switch off were
not counted. The bank's own coverage, through the same testbench in place,
passed in the full sign-off of route-3. Coverage now runs in CI at both
levels.
