recovery-eco-1: power recovery of the 1.1 top
=============================================

``make recovery-eco`` on the 1.1 build of run signoff-6, from the routed
1.1 top (``build/mirror/eco/tmu/final.odb``, checksums as recorded for
release 1.1) with the released ECO bank as its macro. Every step selects and
judges on the ECO rounds' timer: laypnr's extraction with the kit update's
rules, read back as SPEF, one mode and corner a session for the slack
tables. The margins are 20 ps of setup at SS and 10 ps of hold at FF, after
the 30 ps and 8 ps of uncertainty. Four attempts ran; the layout of attempt
C is the one that sign-off checks (run recovery-signoff-1).

Hold buffers
------------

Each batch takes a buffer where hold at FF in both modes, less the buffer's
own delay (the larger of rise and fall) and a 2 ps guard for the new wiring,
stays at 10 ps, and setup at SS in both modes is at least 20 ps. Buffers are
taken in order of the hold slack that stays, and a buffer is left for a later
batch when one already taken reaches any of the same endpoints. Each batch
is an ECO round: the loads of each buffer go back onto its input net, the
buffer and its output net are removed, the touched nets are routed again and
the four slack tables are written anew before the next batch.

=====  =================  =======  =====  ==================  ==================
batch  buffers before     taken    nets   worst hold at FF,   worst setup at SS,
                                          func / shift (ps)   func / shift (ps)
=====  =================  =======  =====  ==================  ==================
1      8,669              3,451    3,447  11.9 / 11.9         19.8 / 66.1
2      5,218              675      674    11.9 / 11.9         19.7 / 69.3
3      4,543              27       27     11.9 / 11.9         19.7 / 67.8
4      4,516              6        6      11.9 / 11.9         19.7 / 67.8
5      4,510              1        1      11.9 / 11.9         19.7 / 67.8
6      4,509              0        \-     11.9 / 11.9         19.7 / 67.8
=====  =================  =======  =====  ==================  ==================

The slack columns are those before each batch; the last row is the layout
that the sizing step starts from. 4,160 buffers went in five batches, against
4,804 in the classification's estimate, which shared each endpoint's budget
among all buffers whose worst path ended there. Hold stayed at 11.9 ps in
both modes after every batch. The 0.1 ps of setup that the first batch cost
is on a path that it did not touch (the routed neighbours of removed
buffers), and shift-mode setup rose by 1.7 ps.

Sizing
------

One ECO round in the flow's mode, in which scan enable is free, so that the
scan paths are timed beside the functional ones. Every cell with 25 ps or
more of setup at SS is tried, the most slack first, with the smallest allowed
cell of its family and pins, then the larger ones and slower flavors. A
change stays when setup through the cell and its drivers stays at 20 ps, and
hold through them at 10 ps, with 5 ps more for a new size, whose nets are
routed again. A slower flavor of the same size has the same pins and
obstructions, so its wires stay. Cells barred by the flow or the kit update
are never chosen.

Shift mode constrains two groups of paths that the flow's mode does not: the
reset bypass from ``rst_n`` under its 1 ns maximum delay, and hold of the
crossings between ``clk`` and ``hclk``. The first sizing run left them out
and broke both (attempt A). Since then the cells within 250 ps of setup or
40 ps of hold on those paths (1,038 cells, from the slack tables) keep their
cells, as do the cells that load them, and the drivers of the banks' inputs.

Attempts
--------

========  ==================================================  ========  ===========  ======================
attempt   change                                              cells     SS setup,    top's standard-cell
                                                                        rounds (ps)  power (mW)
========  ==================================================  ========  ===========  ======================
1.1       the released top                                    110,768   19.8         45.83 (signoff-6)
A         sizing judged in the flow's mode alone              stopped   \-           \-
B         shift-only paths kept; kit ECO rounds               110,907   17.7         45.17
C         rounds pad hold only where the margin is missed;    107,414   16.9         44.75 (recovery-signoff-1)
          drivers of block inputs kept
D         as C, and flops to a slower flavor of their size    stopped   \-           \-
========  ==================================================  ========  ===========  ======================

Attempt A sized 24,329 cells and routed 44,732 nets again. Its slack tables
read -15.3 ps of functional setup and -50.0 ps of shift setup at SS (the
reset bypass into ``u_core.u_accumulator.group``) and -26.4 ps of shift hold
at FF (crossings into ``u_regs.command_q``). It was stopped before its
rounds.

Attempt B sized 23,229 cells, 14,756 of them to a slower flavor alone, and
routed 15,644 nets. Functional setup at SS fell to -15.3 ps after routing
(17.5 ps in the sizing session), on the mirror fold into
``u_core.u_addrgen.rb_row``, where downsized cells met the new wires. The kit
ECO's rounds then repaired it, but they put back 3,368 hold buffers (2,732 in
the first round, which reported no hold violation) and 928 slew buffers on
nets into or over the banks. A round in shift mode also took functional
setup from 17.7 to 8.8 ps, as its hold repair spent the slack of the shift
clock's 10 ns period; with the shift round first it fell to -70.6 ps. The
rounds were made all in the flow's mode, and ended at 17.7 ps. The top had
110,907 cells, and sign-off's power check (run power-recovery-check, power
only) read 45.17 mW, 0.67 mW below 1.1: both goals missed.

Attempt C pads hold only where an endpoint misses the margin in the
recovery's rounds, which put back no hold buffer, and keeps the drivers of
the banks' inputs. It sized 22,679 cells (14,720 to a slower flavor alone)
and routed 14,692 nets; the three flow rounds changed 2,384, 80 and 23 cells.

Attempt D let the sizing step give flops a slower flavor of their own size,
whose clock pin and shapes are those of the tree's sink. It changed 206 flops
and 22,686 cells in all, against C's 22,679, while C's sign-off run was
under way, so it was stopped after sizing and the scripts stay as they made C.
The 637 LVT and SLVT flops of 1.1 take 0.96 mW of internal power. The
typical library puts an RVT flop's internal energy 14% below an LVT one's and
36% below an SLVT one's, so all of them together would be worth about
0.17 mW, and the 206 that the margins let go less than that.

=============================  ========  ========
cells of the top               1.1       C
=============================  ========  ========
placed, fill and taps apart    110,768   107,414
hold buffers                   8,669     4,509
removed                        \-        4,160
resized or new flavor          \-        22,744
added by the rounds            \-        806
moved                          \-        28
SLVT share                     9.8%      5.9%
=============================  ========  ========

The 806 added cells are 802 slew buffers and 4 length buffers from the
rounds' design repair, which buffers nets into or over the banks whose edges
it judges too slow even where no limit is broken.

=================  ==========  ==========  ==========  ==========
rounds' timer      setup SS    hold FF     setup SS    hold FF
                   func (ps)   func (ps)   shift (ps)  shift (ps)
=================  ==========  ==========  ==========  ==========
1.1                19.8        11.9        66.1        11.9
C, after sizing    -3.2        11.0        69.0        11.0
C, final           16.9        11.1        68.2        11.1
=================  ==========  ==========  ==========  ==========

Power by class
--------------

Sign-off's table of instance power in the full-load window, for 1.1 (run
signoff-6) and for attempt C (run recovery-signoff-1), classed by
``scripts/recovery_class.py`` (``make recovery-class`` and
``make recovery-class-after``). The class of a cell is its origin, so a
resized cell stays in its class.

====================================  =========  =========  ======  ======
class                                 cells 1.1  cells 1.2  mW 1.1  mW 1.2
====================================  =========  =========  ======  ======
synthesis logic                       60,571     60,571     9.658   9.410
synthesis flops                       14,735     14,735     16.711  16.696
1.1 patch                             2,167      2,167      0.153   0.151
port buffers                          727        727        0.238   0.235
clock tree                            1,569      1,569      10.516  10.522
clock gates                           973        973        1.281   1.281
slew and capacitance: global routing  8,734      8,734      2.609   2.512
slew and capacitance: 1.1 ECO rounds  382        382        0.030   0.027
slew and capacitance: 1.2 rounds      0          806        0.000   0.071
setup: placement                      10,339     10,339     3.505   3.263
setup: after the tree                 1,067      1,067      0.091   0.084
setup: global routing                 468        468        0.056   0.054
hold: after the tree                  3,388      2,241      0.434   0.255
hold: shift mode                      676        568        0.004   0.002
hold: global routing                  2,546      1,012      0.339   0.114
hold: detailed routing                1,799      638        0.187   0.068
hold: kit ECO rounds                  166        3          0.018   0.000
hold: 1.1 ECO rounds                  92         45         0.004   0.002
other (scan, ties, early repairs)     369        369        0.000   0.000
all standard cells                    110,768    107,414    45.833  44.748
====================================  =========  =========  ======  ======

The removed hold buffers took 0.55 mW, and sizing took 0.25 mW from the
synthesis logic, 0.24 mW from the setup buffers of placement and 0.10 mW from
the slew buffers of global routing; the rounds' 806 slew buffers put back
0.07 mW. The flops, clock tree and clock gates are unchanged. In all, the top's
standard cells take 44.75 mW against 45.83 mW, 1.09 mW less, and their leakage fell
from 0.17 to 0.12 mW with the share of SLVT cells.

The final layout misses the plan's 20 ps floor at SS on the rounds' timer
by 3.1 ps. The worst path is again the mirror fold (``ra_cell[6]`` to
``rb_row[11]``), which the new wiring slowed; the three rounds took it from
-3.2 to 16.9 ps and no further. On 1.1 the same timer read 19.8 ps there.
``runs/tmu_recovery_eco.png`` marks the resized (blue), added (red) and
moved (green) cells; removed buffers are not drawn.

Weaknesses
----------

- The sizing step keeps 20 ps through each changed cell when it changes it,
  but the session's own report after all changes read 17.5 ps: later
  changes and the timer's incremental updates moved paths that had been
  judged already. The slack tables after the step and the rounds catch it.
- The new wiring of downsized cells cost up to 20 ps on the mirror fold,
  more than the 5 ps guard, so the rounds resized cells back there.
- The 806 buffers that the rounds' design repair put on nets into or over
  the banks answer no broken limit; keeping the drivers of the banks'
  inputs took that from 928 to 806, and the nets over the banks were not
  traced.
- The classification's estimate of sizing scaled each cell's power by mean
  table values and left out the drivers' smaller loads; it said 1.19 mW for
  sizing and flavors, and sizing took about 0.6 mW in the end.
