make signoff on a clean checkout of the fixed design (run signoff-8)
====================================================================

``make signoff`` ran on a fresh clone of commit 1c8b4c7 with ``build/`` an
empty folder, from 00:45:35 to 06:07:27 UTC (26 December): **5 hours 21 minutes 52 seconds** on 15
cores, exit status 0. Commit 1c8b4c7 holds the design, constraints, flow and
scripts of commit 95026ed (runs reset-signoff-1 and release-5); the commits
between them change documents, records and the lists of what `make signoff`
and `make release` run. Nothing in the clone was
started, stopped or changed by hand.

Beside it ran, on the clone of run reset-signoff-1: the fault targets of run
reset-faults-1 (00:45 to 01:00), the first attempt at 1.1's release bars
(00:45 to 02:03, ended by the kernel for want of memory while this build's
two 1.0 top runs were in their first half hour) and the release bars of run
release-5 (02:51 to 04:14, beside this build's 1.1 run); and CI on another
clone (04:18 to 04:35). The times below are therefore those of a shared
machine, and the kernel ended nothing of this build.

==============================  ===================
step                            end (UTC)
==============================  ===================
layouts of the four levels      01:00:10 (1.1 ECO)
bank sign-off runs              01:26:47, 01:29:31
frozen and ECO top runs         02:47:47, 02:51:21
release 1.1 run (from 02:47)    05:04:11
own checks and hand-off         06:07:27
==============================  ===================

Results
-------

- Verdicts: tmu_bank SIGNOFF PASS (28 checks), tmu_bank_eco (29), tmu (29),
  tmu_eco (30) and tmu_mirror (30), each a whole run with ``--record`` in both
  modes at every corner. The record file of the clone is unchanged after the
  run.
- Reports: each of the five ``report.json`` files was compared, figure by
  figure and item by item, with that of run reset-signoff-1. The only figure
  that differs is the simulator's run time (``rtl_simulation_s``); every other
  figure and every item's verdict is the same.
- Layouts: the routed databases and DEF files of the five levels and the 1.1
  netlist have the same SHA-256 checksums as those of run reset-signoff-1.
- Own checks: every own check of the three builds passed with the figures of
  run reset-checks-1: reset from X, scan shift (21,641 and 21,730 flops),
  idle power 4.1% in each build (3.27 of 79.04 mW in 1.1), SLVT 7.7% and 7.9%
  at the top, no banned cell, kept 99.76% and 96.84%, flat setup at SS
  +16.4, +14.7 and +19.2 ps with skew at most 46.7 ps, IR sums at most 1.997%
  (VDD) and 1.540% (VSS). Peak resident memory of one process was 13.8 GB.
- Hand-off: 103 files (3.40 GB). The copy of the manifest that the run writes
  into ``runs/handoff-manifest.txt`` is byte for byte the committed one of run
  reset-signoff-1, so the clone's tree was unchanged after the run.

Not done
--------

- ``make release`` was not run as one command; the release bars of the tops
  passed in runs release-4 and release-5, and those of the banks, which are
  byte for byte the released ones, in run release-1, against the record that
  this run left unchanged.
- Release 1.2 is not part of ``make signoff``, and was not built here.
