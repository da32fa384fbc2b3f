Top level: IR drop, register pairing and overflow (runs top-route-2 and top-route-3)
====================================================================================

Run top-route-1 left three misses at the top besides its size: a static IR
drop of 9.9% on VDD and 10.0% on VSS against the top's 2%, a register check
that could not pair 1,124 bits of ``u_front``, and 84 tracks of global-route
overflow at bank0's north-east corner. Both runs below take the top from
synthesis to GDS with ``make top-route`` on the bank of run route-4, which did
not change. Each took about three minutes.

IR drop
-------

Sign-off fed each net only over the 20 M8 pin shapes on the die's east and
west edges, since no feed points were given. The drop then grew toward the
middle of the die, from 17 mV at the edges to 69 mV at the tap queue. The
worst 20 um tiles of the VDD map in the top-route-1 run read:

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
17    27    40    51    53    .     55    48    37    25    15
15    24    35    47    55    56    52    43    31    21    13
15    23    31    37    38    38    36    33    26    19    12
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

(drop in mV at the north edge, the middle row and the south edge). The tap
queue read another 10 mV beyond the logic around it, because the core's M5
pitch of 5.4 um leaves its 8.4 um wide macros one or two stripes of each
supply.

The fixes went into run top-route-2:

- The chip feeds the TMU from bumps over M9. The plan's "Power grid" section
  gives the bump grid: 40 um for each rail, the VSS grid shifted by 20 um,
  with 16 um pads. ``scripts/bump_sources.py`` turns it into feed points on
  the M9 straps under each pad (320 a rail), and ``signoff/tmu.toml`` gives
  them as ``[power] sources``. On the top-route-1 layout, whose M9 straps
  stood 21.6 um apart, the script failed as it should: ``FAIL: the VDD bump
  at (187.19, 27.19) covers no M9 strap of its net``.
- M8 and M9 carry no signal, so their straps are now 1.7 um wide every
  5.4 um instead of 1.6 um every 21.6 um.
- The top's memories get M5 stripes every 1.35 um, tied to M6, as the bank's
  have had since run route-2.

``signoff run signoff/tmu.toml --only ir --out build/signoff/tmu-ir3`` on the
top-route-3 layout then gave::

    drop/VDD  1.1789 % (at most 2), 8.25 mV at rebuffer12706 (105.165, 165.51)
    drop/VSS  0.926 % (at most 2), 6.48 mV at u_bank2 (13.149, 68.814)

``scripts/ir_share.py`` adds the bank's own drop (run route-4) to it::

    VDD: bank 0.633% (share 1.0%), top 1.179% (share 2.0%), sum 1.812% (limit 3.0%) pass
    VSS: bank 0.424% (share 1.0%), top 0.926% (share 2.0%), sum 1.350% (limit 3.0%) pass

Fed with the bank's run as the top and a top share of 0.1%, it failed as it
should. The ``tmu:ir`` row left ``signoff/pending``.

Register pairing
----------------

The register check's points list showed that none of the 1,124 bits had been
joined. Both sides held the same registers under two names: synthesis named
the bits of an unpacked array by element (``u_front.f_h[7][21]``), while
sign-off's reader counts over the whole array (``u_front.f_h[175]``). The 64
registers that "differed" were the ones that read these arrays. The top is now
synthesized with array bits counted over the whole array (see
``tools/README.rst``). The cell count moved from 77,500 to 77,348 and the
flop count stayed at 14,729. ``--only rtl`` on the top-route-3 layout then
passed every item but the now empty pending row, and the ``tmu:rtl`` row left
``signoff/pending``. 1,150 of 46,022 compare points, in the accumulators and
the converter, rest on 20,000 random cycles rather than a proof.

The synchronizers' second stages take the name of the module's output under
the new naming (``u_reset_core.u_sync.q`` for ``stage2``), so the first whole
run failed crossings on three unlisted crossings. The reset synchronizer entry
in ``signoff/tmu.toml`` now names ``q``, and ``--only crossings`` passed 7 of 7.

Global-route overflow
---------------------

In top-route-2, global routing still left 24 tracks on 22 gcell edges. The
congestion report put all but one of them at x = 59.3 to 59.9 um and y = 201 to
210 um, inside the row strip north of bank0 and 1 um from the spine. The four
strips north and south of the banks (13.77 um tall) held 2,000 to 4,600 cells
each, and they reach the spine only over horizontal tracks, which their own
pins crowd at the strip's end. Run top-route-3 keeps the last 6 um of each strip
beside the spine free of cells in global placement (a soft blockage, in
``flow/tmu/macros.tcl``). Overflow fell to 4 tracks on 4 edges, each one
track over and scattered (two beside bank0's east edge near the channel, one
under the north pins, one at (65, 195)). Detailed routing closed both layouts
with no violation.

Stage results
-------------

The figures are the stage reports', each from a session with one corner alone.
Before detailed routing they use estimated wires.

==================  ============  ============  ============  ============
stage               top-route-2   top-route-2   top-route-3   top-route-3
                    SS setup /    FF setup /    SS setup /    FF setup /
                    hold (ps)     hold (ps)     hold (ps)     hold (ps)
==================  ============  ============  ============  ============
placement (ideal)   n/a           n/a           +33.7 / n/a   n/a
clock tree          +17.0 / 17.7  285.9 / 10.0  +20.0 / 20.5  295.2 / 8.5
global route        +10.0 / 21.6  258.2 / 9.9   +9.8 / 20.8   286.3 / 7.3
detailed route      +64.7 / 14.7  319.3 / -10.2 +49.0 / 16.5  334.0 / 1.6
overflow (tracks)   24                          4
router violations   0                           0
==================  ============  ============  ============  ============

The routed top has 105,851 cells without taps and fill (17.2% LVT, 73.1% RVT,
9.7% SLVT, none that the kit update bans) and a utilization of 66.6% of the
core less macros and halos. The die is 214.38 um square, as in top-route-1,
and is now frozen at that side (``TOP_SIDE`` in ``flow/tmu/config.mk``).

The routed-picture rule drew the placement of both levels again, because the
picture script was still among the flow's placement inputs. Each placement
gave the same database, so none of the later stages ran again. The rule no
longer lists the script. The flow's own SPEF went with those results, so flat
timing now reads each level's parasitics from its sign-off run (next
section).

Flat timing
-----------

``make flat-timing`` (run flat-2) timed the top-route-3 netlist with the four
banks as their route-4 netlists. Parasitics came from the sign-off runs
(``build/signoff/tmu-t3`` and ``build/signoff/tmu_bank-full4``), one corner and
one mode to a session:

==============  =====  =====  ===============  =====
session         setup  hold   insertion (ps)   skew
                (ps)   (ps)   min to max       (ps)
==============  =====  =====  ===============  =====
slow func       +18.0  +30.7  251.1 to 307.9   55.2
slow shift      +98.2  +30.7  251.1 to 307.9   55.2
typical func    +205.6 +19.8  189.6 to 232.7   42.5
typical shift   +385.0 +19.8  189.6 to 232.7   42.5
fast func       +277.8 +12.1  154.5 to 191.2   36.6
fast shift      +541.6 +10.2  154.5 to 191.2   36.6
==============  =====  =====  ===============  =====

Insertion counts 21,518 sinks (flops, gated flops and memory clock pins of
both levels). Skew counts the 21,501 flops. The bank's registers arrive about
29 ps after the top's, because the bank's timing view gives the top's tree 95
to 105 ps inside the bank and the routed bank takes 116 to 135 ps. The skew is
thus twice the top's own 25 ps, and still within the plan's 100 ps. Setup and
hold flat equal each level's own worst figures, so no path across a bank edge
is the worst. ``make flat-timing-fault`` failed as intended on each of its
four bad inputs. When the fault cut out the first net of the bank's SPEF, the
judge first passed. That net is the bank's ``clk`` port. The fault now cuts a
net inside the bank. This record first concluded that a net on a bank port
takes the top's parasitics only, so that the bank-side wire of every port net
was missing from flat timing. Run flat-3 measured it and found that wrong:
both sides were read (13.914 fF on a tap pin's net, 3.483 fF of it the top's),
and only a check that sees a missing side was lacking.

Not run here
------------

The whole top sign-off run and the top's idle power have records of their
own below, in run top-signoff-1.
