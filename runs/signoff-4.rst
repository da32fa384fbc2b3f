make signoff on a clean checkout (run signoff-4)
================================================

``make signoff`` ran on a fresh clone of commit 7b20920 with ``build/`` an
empty folder and an empty ``HOME``, from 21:51:59 to 00:51:40 UTC: **2 hours
59 minutes 41 seconds**, exit status 0. It built both levels from synthesis
to GDS, ran the whole sign-off runs of the four configurations with
``--record``, wrote the kit update, made the ECO of both levels, ran the
project's own checks of both builds and wrote the hand-off views. The frozen
and ECO chains ran side by side (``make -j 2``), each sign-off run with
``-j 4``, and so did the own checks of the two builds. Nothing was started,
stopped or changed by hand during the run.

The machine had 15 cores and 47 GB. The run's release runs (run release-1)
were started by hand beside it, in the same clone, once each configuration's
record was written; they share its cores from 23:01 on.

Verdicts
--------

==============  ==========================================================
configuration   verdict (whole run, both modes, every corner)
==============  ==========================================================
tmu_bank        SIGNOFF PASS, 28 checks passed
tmu_bank_eco    SIGNOFF PASS, 29 checks passed
tmu             SIGNOFF PASS, 29 checks passed
tmu_eco         SIGNOFF PASS, 30 checks passed
==============  ==========================================================

Not applicable in the recorded runs: antenna (the kit has no antenna
rules), rebuilt (no committed view), faults (none listed) and record (the
run writes it); frozen in the frozen configurations, levels in the bank's.
The check lines and figures are in ``signoff/NAME-signoff-4.txt`` (one file a
configuration, written by ``scripts/signoff_excerpt.py``), and the figures
went into ``signoff.csv``. The ECO top's figures are new rows there; the
other three configurations wrote the same values as run signoff-3.

Figures
-------

==================================  ===================  ===================
figure                              frozen               ECO
==================================  ===================  ===================
setup, SS (bank / top)              +27.2 / +21.9 ps     +23.2 / +18.0 ps
hold, FF (bank / top)               +12.1 / +11.7 ps     +12.3 / +11.8 ps
clock in the bank (latency, skew)   130.4 ps, 18.8 ps    132.8 ps, 18.9 ps
clock at the top (latency, skew)    325.3 ps, 36.0 ps    330.8 ps, 37.1 ps
IR drop VDD (bank / top / sum)      0.633 / 1.210 /      0.646 / 1.221 /
                                    1.844%               1.867%
IR drop VSS (bank / top / sum)      0.424 / 0.958 /      0.426 / 0.963 /
                                    1.382%               1.390%
power, load window (top run)        173.8 mW             174.7 mW
idle power, whole unit's cells      4.2% of full load    4.2% of full load
cells placed (bank / top)           16,291 / 108,081     16,292 / 108,247
cells in synthesis (bank / top)     14,804 / 78,077      same netlists
mutants, top (all / control)        26 of 30, 18 of 20   same RTL
mutants, bank (all / control)       30 of 30, 19 of 20   same RTL
coverage, top (lines / branches)    98.6%, 97.6%         same RTL
DRC, routing violations             0, 0                 0, 0
kept instances (bank / top)         \-                   99.97% / 99.81%
banned cells                        0                    0 of 57 names
SLVT share, routed (bank / top)     6.0% / 9.6%          6.0% / 9.6%
==================================  ===================  ===================

Own checks, from the run's log. Each passed:

- reset from X at both levels on the RTL, the synthesized and the placed
  netlists (control outputs known for 256 cycles);
- scan shift through the bank's 1,726 flops and the top's one chain of
  21,639 (21,703 bits checked);
- banned cells: ``0 banned`` in the ECO bank's 38,425 and the ECO top's
  222,154 instances (taps and fill counted), against 57 names;
- kept instances::

    level        start    kept resized   moved removed   added  kept %
    tmu_bank     16294   16290       4       0       0       1   99.97
    tmu         108088  108050      38       0       0     166   99.81

- idle power (``scripts/idle_power.py``, standard cells of the top and four
  banks, idle window against load window)::

    frozen: 1 x top load 44.9524 mW, idle 3.2190 mW; 4 x bank load 8.2749 mW, idle 0.0183 mW
            load_cell_power_mw 78.0520, idle_cell_power_mw 3.2922, idle_power_pct 4.2
    ECO:    1 x top load 45.5152 mW, idle 3.2563 mW; 4 x bank load 8.3512 mW, idle 0.0183 mW
            load_cell_power_mw 78.9200, idle_cell_power_mw 3.3295, idle_power_pct 4.2

  The top's cells alone take 7.2% at idle, the bank's 0.2%.
- utilization and channels, on the frozen build (the ECO keeps its outline
  and floorplan): bank 61.4%, top 66.9% of the core less macros and halos in
  the routed layouts; channel between bank rows 11.88 um;
- flat timing of both levels, from one merged SPEF a corner (every one of
  the 2,088 bank-port nets carries both sides)::

    frozen  pass slow_func:  setup 21.7 hold 30.3 insertion 286.5 to 353.0 skew 36.9 ps
            pass fast_shift: setup 537.8 hold 11.7 insertion 169.1 to 208.2 skew 23.4 ps
    ECO     pass slow_func:  setup 17.8 hold 30.4 insertion 291.9 to 359.7 skew 37.8 ps
            pass fast_func:  setup 258.8 hold 11.8 insertion 171.8 to 211.8 skew 23.9 ps

  Every corner and mode passed in both builds; the lowest setup is SS func
  and the lowest hold FF.
- IR shares: each level within its share (bank 1%, top 2%) and the sum
  within 3% on both rails, in both builds (figures above);
- hand-off: 42 files a build, 84 in all (2.33 GB), each listed with its size
  and checksum in ``handoff-manifest.txt``. Every flop of both levels is a
  scan flop (1,726 in a bank, 14,735 at the top).

Comparison with the README
--------------------------

Every sign-off figure of the frozen build and of the ECO bank equals that
of run signoff-3, and every layout came out the same (the four runs' figures
differ only in the simulator's run time). Two figures of the README moved:

- Idle power: the README gave 3.9% for the whole unit and 6.7% for the top's
  cells, from run idle-1 on a layout of the same RTL built in a worktree.
  This run measures 4.2% and 7.2% on the layouts that are signed off. The
  script and the windows are the same; the top's idle cell power is 3.22 mW
  here against 2.97 mW in idle-1, so the difference is in the layouts, which
  are two builds of the same RTL. Where in the top's layout the 0.25 mW
  arise was not traced. The README now gives this run's figures.
- The ECO top: the README gave its setup and hold from run eco-2 and said its
  whole run had been stopped. This run finished it: SIGNOFF PASS, +18.0 ps
  and +11.8 ps, equal to eco-2's.

Not measured by this run: the hit-latency FIGURE, which no bench prints
(listed in the README).
