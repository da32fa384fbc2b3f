make signoff on a clean checkout (run signoff-3)
================================================

``make signoff`` ran on a fresh clone of commit 73c9d8e with ``build/`` an
empty folder and an empty ``HOME``. It built both levels from synthesis to
GDS, ran the bank's and the top's whole sign-off runs with ``--record``, wrote
the kit update, made the ECO of both levels and ran their sign-off runs, then
the project's own checks of both builds and the hand-off views. The frozen
and ECO chains ran side by side (``make -j 2``), each sign-off run with
``-j 4``. Both levels' layouts came out equal, byte for byte in their DEFs, to
the ones built in the working tree (runs top-route-4, eco-1 and eco-2).

Three faults of the make files showed on the way, each fixed at its cause
and started again from an empty ``build/``:

- the top's synthesis read the bank's placed view before a rule made it
  (commit ac90442);
- under the two chains the stock flow's own make took the job server and
  found no rule for a file of its floorplan step (commit ccd6747);
- sign-off refuses ``--record`` together with ``--release``, since a release
  compares its figures with the committed record (commit 73c9d8e, which
  moved the release bars into ``make release``).

Verdicts
--------

==============  ==========================================================
configuration   verdict
==============  ==========================================================
tmu_bank        SIGNOFF PASS, 28 checks
tmu_bank_eco    SIGNOFF PASS, 29 checks
tmu             SIGNOFF PASS, 29 checks (ended at 20:49, started 18:38)
tmu_eco         first start: LVS failed (see below); second start: every
                finished check passed, and the run was stopped at 21:02
                before it ended
==============  ==========================================================

Each whole run was made in both modes at every corner. The check lines of the
three finished runs are in ``signoff/tmu-signoff-3.txt``,
``signoff/tmu_bank-signoff-3.txt`` and ``signoff/tmu_bank_eco-signoff-3.txt``,
and their figures went into ``signoff.csv``.

The ECO top's first run failed LVS::

    fail gds/cells: 169832 cells differ between the GDS and the database: FILLER_101_1239 (DECAPx10_ASAP7_75t_R) is not at its place in the GDS, ...

The ECO set the top's macro LEFs on the command line, which dropped the cell
LEFs of the other Vt flavours that the platform adds, so the GDS merge made
empty stand-ins for them (``Macro not found in LEF file`` in its log). Commit
fee968d lets the merge find the bank's views by their folder instead. That
run was stopped, the fix was pulled into the same checkout, the ECO top's GDS
was merged again with no such warning, and its whole run was started again at
19:47 with the bank's ECO run made again beside it. LVS then passed.

Figures
-------

==================================  ===================  ===================
figure                              frozen               ECO
==================================  ===================  ===================
setup, SS (bank / top)              +27.2 / +21.9 ps     +23.2 / +18.0 ps
hold, FF (bank / top)               +12.1 / +11.7 ps     +12.3 / +11.8 ps
IR drop VDD (bank / top)            0.63% / 1.21%        0.65% / not ended
IR drop VSS (bank / top)            0.42% / 0.96%        \-
power, load window (top run)        173.8 mW             not ended
cells placed (bank / top)           16,291 / 108,081     16,292 / not ended
mutants, top (all / control)        26 of 30, 18 of 20   same RTL
coverage, top                       98.6%, 97.6%         same RTL
DRC, routing violations             0, 0                 not ended
==================================  ===================  ===================

The ECO top's slack is that of run eco-2, on the same layout (the DEFs are
equal). Its kept share and banned cells came from ``make eco-figures`` in the
same checkout::

    build/eco/tmu/final.def: 0 banned of 222154 instances
    PASS: no banned cell (57 names) in 2 files
    level        start    kept resized   moved removed   added  kept %
    tmu_bank     16294   16290       4       0       0       1   99.97
    tmu         108088  108050      38       0       0     166   99.81

Own checks of the frozen build, from the run's log: reset from X passed at
both levels on the RTL, the synthesized and the placed netlists (control
outputs known for 256 cycles), and scan shift passed through the bank's 1,726
flops and the top's one chain of 21,639. Flat timing of the frozen build was
run by hand beside the run from the same checkout, as run flat-4::

    pass slow_func: setup 21.7 hold 30.3 insertion 286.5 to 353.0 skew 36.9 ps
    pass fast_shift: setup 537.8 hold 11.7 insertion 169.1 to 208.2 skew 23.4 ps

Stopped at 21:02 before they ended, and so not measured by this run: the idle
power of both builds (their power runs were stopped),
the ECO top's whole run, and with it flat timing, IR shares and idle power of
the ECO build, and the hand-off views. The idle power figure stands from run
idle-1 on the same RTL (3.9% of full load). The whole run's time is therefore
not recorded: its frozen sign-off runs and the bank's ECO run ended 2 hours
11 minutes after the start.

Comparison with the README
--------------------------

The frozen figures agree with the earlier runs of the same layouts: the
top's timing with run top-route-4 (+21.9 and +11.7 ps, equal), the bank's
with bank-signoff-2 (+27.2 and +12.1 ps, equal) and the ECO bank's with
eco-1 (+23.2 and +12.3 ps, equal). The top's IR drop rose from 1.18% to
1.21% and its skew fell, since the top is a new layout since top-signoff-1
(run top-route-4); the README now gives this run's figures.

