Release bars on release 1.1 (run release-2)
===========================================

``signoff run signoff/tmu_mirror.toml -j 8 --release --out build/release/tmu_mirror``
ran from 18:28:50 to 19:42:16 UTC (73 minutes) in a working clone of commit
77b0473, which commits the record that run signoff-5 wrote for
``tmu_mirror``. The clone's build holds the same 1.1 layout as run
signoff-5: the ECO'd DEF and the patched synthesis have the same checksums
in both builds (their GDS files differ only in the merge's date stamp). The
command is the one that ``make release-mirror`` gives, started by hand at
``-j 8`` beside the end of run signoff-5 and a CI run.

==============  ==========================  ====================
configuration   verdict                     record check
==============  ==========================  ====================
tmu_mirror      SIGNOFF PASS, 31 checks     30 of 30 items
==============  ==========================  ====================

The run was whole, in both modes at every corner. Not applicable: antenna
(the kit has no antenna rules), rebuilt (no committed view) and faults (none
listed). Nothing was open: the pending list is empty. Every recorded figure
lies within the release bar of the record, and the main figures equal those
of run signoff-5: setup +26.6 ps at SS, hold +11.8 ps at FF, clock slew
35.6 ps at TT, kept share 96.84%, 175.0 mW. The check lines and figures are
in ``signoff/tmu_mirror-release-2.txt``.

The bank of release 1.1 is the released ECO bank, whose release bars passed
in run release-1 and whose layout and views are unchanged.
