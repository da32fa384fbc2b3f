eco-2: the top's ECO onto the kit update
========================================

The top's ECO runs on its signed-off routed database
(``build/tmu/route/final.odb``) with the bank's views and GDS after the
bank's own ECO (run eco-1), through ``make -f tools/eco.mk eco-top``. Its
outputs are in ``build/eco/tmu/``. The run below is on the top rebuilt at
commit e2081cf (the front-end and core clock gates for idle power), whose
placement and tree were already made against the bank's views with wires.
A first run on the top before that rebuild is summed up at the end.

Banned cells
------------

The layout holds no banned cell, so nothing was replaced. The new clock gates
are ICGx4, which the kit update keeps.

Rounds
------

The top has three rounds: two in the flow's own mode, which leaves the scan
enable free, and one in shift mode. Shift mode alone times the hold of the
crossings between ``clk`` and ``hclk``, which the other modes take as false
paths for hold. Each round first timed the layout at every corner in both
sign-off modes, and the repair aimed at 10 ps of setup slack at SS and
10 ps of hold slack at FF, with sizes and buffers only and no cell moves.

Round 1 found one setup path under the target, in the accumulator's
conversion::

    9.0  u_core.u_accumulator.u_convert.r1_slow$_DFFE_PP_ -> u_core.u_accumulator.u_convert.g_round[12].record[3]$_DFFE_PP_
   11.0  u_core.u_expander.ag_level[2]$_DFFE_PP_ -> u_core.u_addrgen.ra_cell[117]$_DFF_P_
   12.5  u_request.in_desc[39]$_DFFE_PP_ -> u_front.g_diff[3].hi[4]$_DFFE_PP_

``r1_slow`` fans out to every rounding stage, and the higher wire load slowed
its net. The repair made one side load of that net smaller, which took the
path past the target.
The worst hold paths at FF met the target already::

   11.9  u_front.g_diff[0].hi[3]$_DFFE_PP_ -> u_front.g_diff[0].hi[6]$_DFFE_PP_
   12.5  u_core.u_accumulator.u_convert.g_fast[9].a[8]$_DFFE_PP_ -> u_core.u_accumulator.u_convert.g_fast[9].a[12]$_DFFE_PP_
   12.9  u_regs.staged_tex_base[32]$_DFFE_PP_ -> u_regs.command_q[0]$_DFFE_PP_ (shift)

The router still padded the ends whose hold it judged narrow for coupling,
with 126 buffers and 34 resized cells in round 1, 32 buffers and
3 resized cells in round 2, and 8 buffers in the shift round. Those pads
changed none of the worst figures.

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS func
     - setup SS shift
     - hold FF func
     - hold FF shift
     - hold TT
     - slew and cap faults
     - cells changed
     - nets routed again
   * - signed-off layout, updated rules
     - +9.0 ps
     - +90.1 ps
     - +11.9 ps
     - +11.9 ps
     - +17.3 ps
     - 0
     - \-
     - \-
   * - after round 1 (flow)
     - +11.0 ps
     - +90.1 ps
     - +11.9 ps
     - +11.9 ps
     - +17.3 ps
     - 0
     - 161
     - 323
   * - after round 2 (flow)
     - +11.0 ps
     - +90.1 ps
     - +11.9 ps
     - +11.9 ps
     - +17.3 ps
     - 0
     - 35
     - 70
   * - after round 3 (shift)
     - +11.0 ps
     - +90.1 ps
     - +11.9 ps
     - +11.9 ps
     - +17.3 ps
     - 0
     - 8
     - 14

These figures are the router's own extraction. The router left 0 violations
and 0 antenna faults after each round (13 and 1 markers in passing in round
1, cleared by its later iterations), and detailed placement moved no cell
(0.0 um). The three rounds and their four sets of reports took about three
minutes on 4 threads, the final stage and the GDS merge half a minute more.

Kept cells
----------

========  =======  =======  =======  =====  =======  =====  ======
level     start    kept     resized  moved  removed  added  kept
========  =======  =======  =======  =====  =======  =====  ======
tmu_bank  16,294   16,290   4        0      0        1      99.97%
tmu       108,088  108,050  38       0      0        166    99.81%
========  =======  =======  =======  =====  =======  =====  ======

Both levels hold no banned cell (``make -f tools/eco.mk eco-figures``).

Sign-off
--------

``signoff run signoff/tmu_eco.toml --only slack,electrical,clocks,frozen -j 4
--out build/signoff/eco-top-quick`` passed all four checks and took about
21 minutes, most of it in clocks::

    PASS  frozen       5 of 5 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 443 s
    PASS  slack        36 of 36 items passed, 445 s
    PASS  clocks       16 of 16 items passed, 1259 s
    figures: period_ns=1 setup_slack_ns=0.018021 hold_slack_ns=0.011789

=====================  =========  =========
figure                 func       shift
=====================  =========  =========
setup slack, SS        +18.0 ps   +110.3 ps
hold slack, FF         +11.8 ps   +11.8 ps
hold slack, TT         +17.1 ps   +17.1 ps
=====================  =========  =========

Clock latency is 331 ps, skew 37.1 ps, port skew 27.6 ps and clock slew
29.5 ps. Frozen counts 166 cells added, 38 resized, none moved or removed and
429 nets routed again. The top is timed by the bank's views, so these
figures leave out paths inside the banks, which only flat timing joins.

No whole run of the top was made. Its check levels needs a passing whole run
of the bank on the ECO's GDS, which ``make signoff-bank-eco`` makes with
``--record``.

First run, on the top before its rebuild
----------------------------------------

The ECO first ran on the top of run top-signoff-1, which had been placed and
routed against the bank's views without wires. The flow's own mode then read
-8.5 ps of setup from ``scan_en`` into ``u_bank0``, a path that sign-off
times only at the shift period, and the router added 294 buffers and resized
489 cells on 539 nets into or over the banks, whose edges it sharpens. Setup at SS went
from +7.2 to +10.0 ps and hold at FF stayed at +11.6 ps or better, with
98.88% of the top's cells kept. Its quick sign-off was never judged: the top
was rebuilt while it ran, so ``frozen`` compared that layout with the new
start and failed on 14,716 changes of logic and 725 of pins.
