figures-1: targets that sign-off does not judge
===============================================

The idle power, the cells that the kit update bans, the SLVT share, the
utilization and the channel width are measured by `make figures` on the bank
layout that was signed off in route-3 (the same `final.def`, by its hash in
both power reports) and on the files of the top's build folder, at commit
5dbccad with the power window of `signoff/tmu_bank.toml`.

Idle power
----------

The power check of sign-off measures one window of the workload run. The
window is set by the `window` entry of `[vars]` in `signoff/tmu_bank.toml`,
which names the bench's FIGURE pair `load_start_ns`/`load_end_ns` by default,
and the idle pair with `-D window=idle`. Both runs use the same netlist,
parasitics and engine:

    signoff run signoff/tmu_bank.toml --only power -D window=load -j 4 --out build/signoff/power-load
    signoff run signoff/tmu_bank.toml --only power -D window=idle -j 4 --out build/signoff/power-idle
    python3 scripts/idle_power.py build/signoff/power-load/report.json build/signoff/power-idle/report.json

The standard-cell power is `power_mw` less `macro_power_mw`.

=================  ===================  ====================
figure             full load            idle
=================  ===================  ====================
window             4,345 to 5,367 ns    14,805 to 15,804 ns
power              25.75 mW             9.405 mW
memories           17.47 mW             9.387 mW
standard cells     8.275 mW             0.0183 mW
=================  ===================  ====================

::

    load_cell_power_mw 8.2749 over 1022.0 ns
    idle_cell_power_mw 0.0183 over 999.0 ns
    idle_power_pct 0.2

The idle figure is 0.2% of full load, against the specification's 15%. Note
that the bank's clock is stopped in the idle window (the activity of `clk` is
zero), because the top's bank gate turns it off while the bank has no tap,
fill or work in flight. The bank's idle power is therefore mostly leakage
(0.0169 mW of the 0.0183 mW). The idle power of the top, whose clock tree and
spine logic keep running, is not measured because the top has no routed and
extracted layout in sign-off.

A run of `--only power` without `-D` reported "activity is counted from 4345
to 5367 ns", so the full sign-off of the bank now reads the load window. Its
`power_mw` moves from 20.55 mW (the whole workload of 20,734 ns, as recorded
in `runs/signoff.csv`) to 25.75 mW. The record check allows 2%, so the figure
must be recorded again before the next full sign-off passes. The IR drop
check runs at the new power as well, and has not been run again.

Cells and SLVT share
--------------------

`scripts/cell_report.py` counts logic cells without taps, fill or decap and
exits 1 above `--max-slvt`. Its `figure` lines can be cited directly.

========================  =======  ============  =============
netlist                   cells    banned cells  SLVT share
========================  =======  ============  =============
bank, synthesized         14,804   0             6.1% (905)
bank, routed              16,291   0             6.0% (974)
top, synthesized          77,500   0             12.3% (9,534)
top, routed (unsigned)    106,044  0             13.0% (13,791)
========================  =======  ============  =============

The limit is 28% at every level. The top's rows come from the files in its
build folder at the time of the run, whose synthesis is newer than synth-2
(77,500 cells against 76,377).

Utilization and channel
-----------------------

`scripts/check_floorplan.py --final` gives the standard-cell area of the
routed `final.def` over the core less the macros and their halos, with the
same free area as the starting figure. At the top it also measures the
channel between the north and south bank rows.

=====================  =============  ============  ============
level                  start          routed        limit
=====================  =============  ============  ============
bank utilization       53.7%          61.4%         54% at the start
top utilization        49.5%          66.2%         50% at the start
channel, top           11.880 um      11.880 um     12 um
=====================  =============  ============  ============

The bank's routed figure is 2,131.4 um2 over 3,473.7 um2, and its cell area
equals the `cell_area_um2` of the route-3 sign-off. The top's routed figure
is 14,439.4 um2 over 21,822.7 um2, on a layout that is still being routed and
is not signed off.

Checks on bad inputs
--------------------

Each script was run once on a bad input, which is kept in `build/figures/`:

======================  ==========================================================
input                   line
======================  ==========================================================
`bad_idle/report.json`  FAIL: idle power 100.0% of full load is over 15.0%
`bad_slvt.v`            FAIL: SLVT share 50.0% is over 28.0%
`empty.v`               FAIL: no standard cells found, so no share can be judged
`bad_top/final.def`     FAIL  outline: channel between bank rows 14.040 um, at most 12
======================  ==========================================================

The bad idle report is the load report given twice, `bad_slvt.v` has two
SLVT cells of four, and `bad_top/final.def` is an earlier top layout with the
north banks raised by 2.16 um. Each run exited 1.
