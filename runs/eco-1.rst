eco-1: the bank's ECO onto the kit update
=========================================

The kit update bans ICGx1, FAx1, MAJx2, MAJx3, MAJIxp5 and every AOI or OAI
cell of six or more inputs in all three flavors (57 cells), and raises wire
capacitance by 10% on M2 to M4 and by 6% on M5 to M7. The bank's signed-off
routed database (``build/tmu_bank/route/final.odb``, run route-3) was taken
through ``make -f tools/eco.mk eco-bank`` with the kit's files of the kit
update in ``build/kit/``. Its outputs are in ``build/eco/tmu_bank/``.

Banned cells
------------

The layout holds no banned cell, so nothing was replaced (``banned_found
0`` in ``round1/eco.banned.txt``). Synthesis and the flow had barred these
cells from the start. The replacement itself was tried once on a scratch
copy of the layout with an ICGx1_ASAP7_75t_R put in a filler's place: the
round found 1 and replaced it by ICGx2_ASAP7_75t_R. A banned cell with no
allowed cell of its function (FAx1, the MAJ cells, the large AOI and OAI
cells) stops the round with an error, since no such cell can be swapped
without new logic.

Rounds
------

Each round timed the layout at SS, TT and FF in the func and shift modes,
each in a session of its own, on the updated extraction, and wrote the worst
paths to ``roundN/before_MODE_CORNER_setup.txt`` and ``_hold.txt``. The
repair session then read both corners in the flow's own mode, where the scan
enable is free, and aimed at 10 ps of setup slack at SS and 10 ps of hold
slack at FF. Only sizes and buffers were allowed, with no cell moves.

Round 1 found one path under the setup target, inside a lane's multiplier::

    9.8  g_lane[1].u_lane.weight_qq[3]$_DFF_P_ -> g_lane[1].u_lane.out_product[47]$_DFF_P_
   11.7  g_lane[2].u_lane.weight_qq[2]$_DFF_P_ -> g_lane[2].u_lane.out_product[31]$_DFF_P_
   12.4  g_lane[2].u_lane.red_pick_q[1]$_DFF_P_ -> g_lane[2].u_lane.channel_q[5]$_DFF_P_

The rise in wire load slowed this adder chain by 6 ps. The repair made a side
load of the chain one size smaller, which took that path to 13.4 ps. The worst hold path at FF, the
scan input of ``s3_color_macro[1]`` (12.9 ps), already met its target, and
one hold buffer went onto an end that the router judged narrow. Round 2 found
every path above both targets and only resized three drivers of
``fill_data`` inputs whose hold the router judged narrow.

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS func
     - hold FF func
     - hold FF shift
     - hold TT
     - slew and cap faults
     - cells changed
     - nets routed again
   * - signed-off layout, updated rules
     - +9.8 ps
     - +12.9 ps
     - +12.9 ps
     - +21.1 ps
     - 0
     - \-
     - \-
   * - after round 1
     - +11.7 ps
     - +12.9 ps
     - +12.9 ps
     - +21.1 ps
     - 0
     - 2
     - 5
   * - after round 2
     - +11.7 ps
     - +12.9 ps
     - +12.9 ps
     - +21.1 ps
     - 0
     - 3
     - 6

These figures are the router's own extraction. Sign-off reads setup about
12 ps better, and hold within 1 ps.

Each round routed only the touched nets again (``global_route
-start_incremental``, the wires of those nets destroyed, ``-end_incremental``,
``detailed_route``). The router left 0 violations and 0 antenna faults after
both rounds, and the cells kept their places: the unchanged cells were LOCKED
during detailed placement, which moved nothing (0.0 um of displacement).

The rounds took 38 s, and the final database, DEF, netlist, GDS merge and the
views of three corners 15 s more, on 4 threads. ``make eco``, both levels
from the signed-off databases, took under 5 minutes each time it ran again,
and gave the same DEFs, GDS files and views, byte for byte.

Kept cells
----------

``make -f tools/eco.mk eco-figures`` counts the cells on signal nets (logic,
registers and memories). Fillers, decaps and taps are left out, since the
router lays them anew.

========  ======  ======  =======  =====  =======  =====  ======
level     start   kept    resized  moved  removed  added  kept
========  ======  ======  =======  =====  =======  =====  ======
tmu_bank  16,294  16,290  4        0      0        1      99.97%
========  ======  ======  =======  =====  =======  =====  ======

Sign-off's own figures agree (cells_added 1, cells_resized 4, cells_moved 0,
cells_removed 0), and its goal ``eco_kept_share`` reads 0.99969.
``make -f tools/eco.mk eco-figures-fault`` shows both checks failing on a
bad layout: with every fifth cell one site to the right, the kept share read
79.99% and failed, and with one XOR2 turned into AOI222xp33_ASAP7_75t_L the
banned-cell check counted 1 and failed.

Views
-----

The bank's abstract is byte for byte the one of run route-3, so its pins and
outline stand. The timing views of each corner were written by
``flow/route/views.tcl``, each in a session of its own, with the updated
rules. That script now writes the extraction as SPEF and reads it back,
since extraction alone leaves the router's timer without wires. The routed views of run route-3 were written before that change
and carry no wire delay. The clock to ``ret_data[241]`` at SS, for example,
reads 187 to 484 ps there and 294 to 599 ps in the ECO's view. A first set of
views, written from a copy of the script that handed the extraction to the
timer straight, was identical to these. The
top's timing against the bank therefore changes with these views by more
than the kit update alone would change it.

Sign-off
--------

``signoff run signoff/tmu_bank_eco.toml --only
lock,design,frozen,slack,electrical,clocks -j 4 --out
build/signoff/eco-bank-quick`` passed all six checks, with setup +23.2 ps at
SS and hold +12.3 ps at FF (before the ECO, with the kit's old rules: +27.2
and +12.1 ps).

``signoff run signoff/tmu_bank_eco.toml -j 4 --out
build/signoff/eco-tmu_bank`` ran without ``--record`` and took about 23
minutes. Every check passed but record, which fails because
``runs/signoff.csv`` has no row for ``tmu_bank_eco`` yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tmu_bank_eco: run once with --record, and commit it
    SIGNOFF FAIL tmu_bank_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

==================  ==============  ==============  ======
figure              bank-signoff-2  eco-1           limit
==================  ==============  ==============  ======
setup slack, SS     +27.2 ps        +23.2 ps        0
hold slack, FF      +12.1 ps        +12.3 ps        0
clock skew          18.8 ps         18.9 ps
IR drop, VDD        0.63%           0.65%           1%
power, load window  25.75 mW        25.83 mW
router violations   0               0
DRC violations      0               0
kept share          \-              99.97%          85%
==================  ==============  ==============  ======

Until a run with ``--record`` adds that row, the run stays FAIL, and the
top's check levels cannot find a passing run of the bank on this GDS. The GDS
merge stamps the date into the file, so ``tools/eco.mk`` merges again only
when the content of the DEF or of a merged layout changes, and the GDS that
this run judged stays the one on disk.
