Release bars on the four configurations (run release-1)
=======================================================

``signoff run signoff/NAME.toml -j 4 --release --out build/release/NAME``
ran on the clone and build of run signoff-4 (commit 7b20920, ``build/`` made
by that run), with the record that run wrote, which commit 53bdca0 commits.
Each run was started by hand, with the command that ``make release`` gives
since commit 522dbd2, as soon as its configuration's record was written: the
two banks at 23:01 UTC, beside signoff-4's top runs, and the two tops at
00:25, beside signoff-4's own checks. A release run has a folder of its own,
so the recorded runs that the top's levels check and the own checks read
were not touched.

==============  ==========================  =================  ====================
configuration   verdict                     ran (UTC)          record check
==============  ==========================  =================  ====================
tmu_bank        SIGNOFF PASS, 29 checks     23:01 to 23:46     23 of 23 figures
tmu_bank_eco    SIGNOFF PASS, 30 checks     23:01 to 23:46     24 of 24 figures
tmu             SIGNOFF PASS, 30 checks     00:25 to 01:54     27 of 27 figures
tmu_eco         SIGNOFF PASS, 31 checks     00:25 to 01:54     28 of 28 figures
==============  ==========================  =================  ====================

Each run was whole, in both modes at every corner. Not applicable: antenna
(the kit has no antenna rules), rebuilt (no committed view) and faults (none
listed) everywhere; frozen in the frozen configurations; levels in the
banks'. Nothing was open: the pending list is empty. The record check passed
every figure, and each run's figures equal those of its signoff-4 run (only
the simulator's run time differs). The check lines and figures are in
``signoff/NAME-release-1.txt``.

A bank's release run took 45 minutes and a top's 89, each beside another
run of the same size; ``make release`` runs each build's bank and then its
top, with the two builds side by side, so about 2 hours 15 minutes.
