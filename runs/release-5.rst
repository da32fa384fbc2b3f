Release bars of the fixed 1.1 top and the own checks' faults (runs release-5, reset-faults-1)
=============================================================================================

Both runs used the clone of run reset-signoff-1 at commit afad593, whose
design, constraints, flow and scripts are those of commit 95026ed that built
the fixed 1.1 layout (the commits between them change documents, records and
the lists of what `make signoff` and `make release` run). The builds are those of runs reset-signoff-1 and reset-checks-1, and
the record file was the committed one.

Release bars of tmu_mirror (run release-5)
------------------------------------------

``make release-mirror SIGNOFF_JOBS=6`` (``signoff run signoff/tmu_mirror.toml
--release``) is **SIGNOFF PASS with 31 checks**, from 02:51:34 to 04:14:16 UTC
on 26 December. The record check passed all 30 of its items, so every main
figure lies within 2% of the record of run reset-signoff-1: setup +25.4 ps at
SS, hold +12.2 ps at FF, 112,009 placed cells, 96.79% of the ECO top's cells
kept, 174.8 mW, IR drop 1.35% at the top, clock latency 321.4 ps and skew
37.5 ps, no DRC violation. The check lines and figures are in
``signoff/tmu_mirror-release-5.txt``.

A first attempt, started at 00:45 beside the two 1.0 top runs of the clean
build of run signoff-8, was ended by the kernel for want of memory at
4,614 s, after its power check had passed (three top sessions at once, with
peaks of 41 GB of the machine's 47). The run above was started only once those
two runs had ended, so at most two top sessions ran beside it.

Fault targets of the own checks (run reset-faults-1)
----------------------------------------------------

Each own check was given its bad input on the rebuilt builds, from 00:45 to
01:00 UTC, and each failed on it, so every target ended with status 0:

========================  ==========================================================
target                    how the check failed on its bad input
========================  ==========================================================
reset-x-fault             the bank without the reset of ``miss_valid`` and the top
                          without that of ``owed``: X at ``miss_valid`` and at
                          ``mem_fill_credit`` after reset
scan-shift-fault          the bank's chain cut at one scan input: ``scan_out``
                          stayed unknown through 1,790 shifts
ir-share-fault            sums of 1.267% (VDD) and 0.849% (VSS) against shares of
                          1.0% and 0.1%
eco-figures-fault         a bank under 85% kept, one banned cell
handoff-fault             a top's missing files, a FAIL verdict, a left-out check,
                          the bank's SDC and SPEF in place of the top's
flat-timing-fault         a missing SPEF, four nets without parasitics, four bank
                          pins with wrong sums, a negative setup slack, 150 ps of
                          skew and 700 ps of insertion
mirror-reset-x-fault      CONTROL without its reset
mirror-scan-shift-fault   the 1.1 chain cut, and bypassed
mirror-figures-fault      under 95% kept, one banned cell, 81.6% SLVT, idle power
                          over 15%
mirror-ir-share-fault     sums of 1.997% and 1.540% against shares of 1.0% and 0.1%
mirror-flat-timing-fault  as flat-timing-fault, on the 1.1 build
========================  ==========================================================

Release 1.2's faults (``make recovery-faults``) were not run: its recovery
misses its cell goal and it is not released.
