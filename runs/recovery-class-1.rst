recovery-class-1: the 1.1 top's cells by origin
===============================================

``make recovery-class`` on the 1.1 build of run signoff-6 (the layout of
release 1.1, commit 8d10cbe, whose routed databases and DEF files run
signoff-7 rebuilt with the same checksums). It reads the DEF of each stage of
the top's flow (placement, after the tree, global routing, detailed routing,
fill, the kit ECO and the 1.1 ECO), the netlists of 1.0 and 1.1 synthesis,
sign-off's table of instance power in the full-load window (run signoff-6,
configuration ``tmu_mirror``, the bench's activity on the typical corner) and
four slack tables of the 1.1 layout written by ``eco/recovery_slack.tcl``,
one a mode and corner on the kit update's extraction with the ECO rounds'
timer. The tables below are written by ``scripts/recovery_class.py``. The
targets in the specification (section Release 1.2: power recovery of the
top) come from this record alone. The first batch of run recovery-eco-1 had
started on a copy of the layout a few minutes before they were written down,
and none of its figures went into them. A 300-cell trial of the sizing script
on a scratch copy measured its speed only, and its layout was thrown away.

How cells are classed
---------------------

A cell belongs to the first stage whose DEF holds it, and to the kind of
cell that the stage's name gives it: ``hold`` for hold repair,
``rebuffer`` and ``remap`` for setup repair, ``load_slew``, ``max_length``
and ``wire`` for slew and capacitance repair, ``clkbuf`` and ``clkload`` for
the tree, ``input``, ``output`` and ``port_buffer`` for port buffers,
``mirror_cell`` and the 89 new flops for the 1.1 patch. Cells named in 1.0
synthesis are synthesis logic or flops, whatever size they have now. The tree
stage repaired hold twice in one session, first in the flow's mode and then
in shift mode, and its names count up within a session: its 3,393 lowest
numbers, as its log gives the first repair's count, are the first repair.
Every cell found a class, and the classes' power adds up to 45.833 mW, the
figure of sign-off (``power_mw`` less ``macro_power_mw``).

Cells by origin
---------------

====================================  ======  ========  ===========  ============  ==========  ========
class                                 cells   area um2  internal mW  switching mW  leakage mW  total mW
====================================  ======  ========  ===========  ============  ==========  ========
synthesis logic                       60571   6185.2    4.645        4.921         0.0919      9.658
synthesis flops                       14735   5373.2    15.721       0.981         0.0086      16.711
scan                                  1       0.1       0.000        0.000         0.0000      0.000
1.1 patch                             2167    260.0     0.091        0.058         0.0035      0.153
port buffers                          727     56.7      0.082        0.156         0.0007      0.238
clock tree                            1569    262.7     4.266        6.246         0.0045      10.516
clock gates                           973     269.7     0.847        0.434         0.0003      1.281
slew and capacitance: placement       23      1.8       0.000        0.000         0.0001      0.000
slew and capacitance: global routing  8734    683.2     0.879        1.721         0.0090      2.609
slew and capacitance: 1.1 ECO rounds  382     30.3      0.007        0.022         0.0007      0.030
setup: placement                      10339   895.2     0.954        2.501         0.0496      3.505
setup: after the tree                 1067    106.5     0.036        0.049         0.0052      0.091
setup: global routing                 468     51.7      0.025        0.027         0.0039      0.056
tie cells                             343     15.0      0.000        0.000         0.0000      0.000
hold: placement                       2       0.1       0.000        0.000         0.0000      0.000
hold: after the tree                  3388    297.1     0.329        0.104         0.0006      0.434
hold: shift mode                      676     67.6      0.003        0.001         0.0002      0.004
hold: global routing                  2546    201.7     0.254        0.085         0.0003      0.339
hold: detailed routing                1799    131.2     0.137        0.049         0.0002      0.187
hold: kit ECO rounds                  166     12.1      0.013        0.005         0.0000      0.018
hold: 1.1 ECO rounds                  92      7.2       0.003        0.001         0.0000      0.004
fill and decap                        106848  5070.9    0.000        0.000         0.0000      0.000
macros                                7       0.0       13.450       0.035         0.3867      13.872
taps                                  3548    103.5     0.000        0.000         0.0000      0.000
====================================  ======  ========  ===========  ============  ==========  ========

Standard cells other than fill and taps: 110768; their power 45.833 mW.

The flops are 16.7 mW, nearly all of it the clock pins' internal power, and
all but 126 of the 14,735 are already SDFHx1, the smallest scan flop. The
clock tree and its gates are 11.8 mW. Both stay outside the recovery. The
hold buffers of all seven repairs take 0.99 mW, and the buffers of setup and
slew repair 6.3 mW.

Hold buffers
------------

Slack is the worst slack of the paths through each buffer; the delay is the
buffer's own at FF, the larger of rise and fall. A buffer is counted
removable when its hold at FF in both modes, less its delay,
stays at 10 ps or more and its setup at SS is 20 ps or more. Buffers whose
worst path ends at the same endpoint share one budget, which is spent on the
quickest buffers first.

======================  =======  ===========  ==============  ============  ===============  ===============  =========  =========
stage                   buffers  FF hold min  FF hold median  SS setup min  SS setup median  FF delay median  removable  saving mW
======================  =======  ===========  ==============  ============  ===============  ===============  =========  =========
hold: placement         2        41.0         41.0            568.6         568.6            13.4             1          0.000
hold: after the tree    3388     19.1         37.9            34.2          592.7            17.4             1228       0.105
hold: shift mode        676      25.4         38.6            143.6         488.6            17.7             20         0.001
hold: global routing    2546     19.7         36.8            20.9          721.5            15.6             1776       0.180
hold: detailed routing  1799     20.4         29.5            19.8          792.9            16.2             1564       0.118
hold: kit ECO rounds    166      26.7         34.9            98.1          757.9            13.5             162        0.013
hold: 1.1 ECO rounds    92       22.5         30.2            338.1         789.2            16.1             53         0.002
======================  =======  ===========  ==============  ============  ===============  ===============  =========  =========

Removable: 4804 of 8669 buffers, 0.420 mW of internal and leakage power.

The buffers of the tree stage and of both routing stages made most of the
margin that later stages added to: the median hold slack through them is 30
to 38 ps, against a 16 ps delay. Those of the shift-mode repair sit on the
crossings between the clocks, whose hold is near the margin, and almost all
stay.

Sizing
------

Downsizing: 6421 cells with at least 40 ps of setup at SS, about 0.757 mW. To RVT alone: 7441 cells, about 0.431 mW.

A cell is a candidate when its setup at SS is 40 ps or more (20 ps of margin
and 20 ps for the slower cell), and it is neither a flop, a tree cell, a
clock gate, a port buffer nor a tie cell. Its first choice is the smallest
allowed size of its family in RVT, as the sizing step tries it. The saving
scales the cell's measured internal and leakage power by the mean table
values of the two cells in the typical library. Cells barred by the flow or
the kit update are never chosen.

Endpoint slack
--------------

Endpoint slack, hold at FF, func mode

==========  =========
slack ps    endpoints
==========  =========
< 0         0
0 to 10     0
10 to 15    18
15 to 20    1483
20 to 30    9763
30 to 40    6703
40 to 60    4471
60 to 80    3076
80 to 100   2368
100 to 150  2876
>= 150      1219
==========  =========

Endpoint slack, setup at SS, func mode

==========  =========
slack ps    endpoints
==========  =========
< 0         0
0 to 10     0
10 to 20    3
20 to 30    295
30 to 40    409
40 to 60    434
60 to 80    318
80 to 100   294
100 to 150  917
150 to 200  960
200 to 300  1370
>= 300      27098
==========  =========

Endpoint slack, hold at FF, shift mode

==========  =========
slack ps    endpoints
==========  =========
< 0         0
0 to 10     0
10 to 15    18
15 to 20    1483
20 to 30    9768
30 to 40    6741
40 to 60    4504
60 to 80    3078
80 to 100   2369
100 to 150  2899
>= 150      1224
==========  =========

Endpoint slack, setup at SS, shift mode

==========  =========
slack ps    endpoints
==========  =========
< 0         0
0 to 10     0
10 to 20    0
20 to 30    0
30 to 40    0
40 to 60    0
60 to 80    2
80 to 100   8
100 to 150  5
150 to 200  59
200 to 300  115
>= 300      31908
==========  =========

Hold at FF is much the same in both modes: 1,501 endpoints lie under 20 ps
and 9,763 between 20 and 30 ps, so most paths already sit near the margin.
Setup at SS is far from a wall: 707 functional endpoints lie under 40 ps.

Result
------

The estimate is 0.42 + 0.76 + 0.43 = 1.61 mW, over the 1.0 mW that makes the
recovery worth a release. The specification sets the targets from it: at most
44.8 mW of the top's standard-cell power and at most 108,000 placed cells.
