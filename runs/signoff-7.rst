Second make signoff of release 1.1 from a clean checkout (run signoff-7)
=======================================================================

``make signoff`` ran on a fresh clone of commit a95d3e3 with ``build/`` an
empty folder and an empty ``HOME``, from 01:42:59 to 06:47:31 UTC (25
December): **5 hours 4 minutes 32 seconds** on 15 cores, exit status 0.
Nothing else ran on the machine beside it but reading its files; nothing in
the clone was started, stopped or changed by hand. Commit a95d3e3 differs
from commit 0177924 (run signoff-6) only in the README, three documents and
the records under ``runs/``, none of which the build reads, so this run is a
rebuild of the same design, constraints, flow and scripts.

Its purpose: run signoff-6 wrote the hand-off manifest without dates, but its
reproducibility had only been compared with another build. This run rebuilds
everything and writes the manifest again.

==============================  ===================
step                            end (UTC)
==============================  ===================
layouts of the four levels      01:56:41 (1.1 ECO)
bank sign-off runs              02:20:34, 02:21:04
frozen and ECO top runs         03:45:52, 03:48:28
release 1.1 run (from 03:45)    06:02:12
own checks and hand-off         06:47:31
==============================  ===================

Results
-------

- Verdicts: tmu_bank SIGNOFF PASS (28 checks), tmu_bank_eco (29), tmu (29),
  tmu_eco (30) and tmu_mirror (30), each a whole run with ``--record`` in both
  modes at every corner. The record file of the clone is unchanged after the
  run.
- Reports: each of the five ``report.json`` files was compared field by field
  with run signoff-6's. The only fields that differ are the seconds of each
  check, the simulator's run time (``rtl_simulation_s``), absolute paths of
  the build, and the checksums of the GDS files and of the bank's report that
  the tops' runs read as inputs (the GDS files carry their write date). Every
  figure and every item's verdict is the same.
- Layouts: the routed databases and DEF files of the five levels (frozen bank
  and top, ECO bank and top, 1.1 top) and the 1.1 netlist have the same
  SHA-256 checksums as run signoff-6's; the GDS files differ in their dates.
- Log: with the build's paths and the seconds masked and the lines sorted (the
  three chains interleave), the run's whole log is line for line that of run
  signoff-6, own checks included (flat timing, IR shares, idle power, kept
  instances, banned cells, SLVT, scan shift and reset from X of the three
  builds).
- Hand-off: 103 files (3.39 GB), and the copy of the manifest that the run
  writes into ``runs/handoff-manifest.txt`` is byte for byte the committed
  one of run signoff-6: every one of the 103 checksums is the same in a
  rebuild. The header's statement that no file still differs by design holds
  for this rebuild.

Not done
--------

- ``make release`` was not run as one command; the release bars of the five
  configurations passed in runs release-1 and release-2 against the record
  that runs signoff-6 and signoff-7 left unchanged.
- ``make mirror-faults`` was not run on this build (it ran on the build of
  run signoff-6, run mirror-faults-1).
- The two runs were on the same machine; a rebuild on another machine was
  not made.
