mirror-eco-2: the 1.1 ECO with new flops on their clock leaves
==============================================================

``make mirror-eco`` on commit 58ff74e, from the same patch as run
mirror-eco-1; the layout that runs mirror-signoff-3 and signoff-5 check.
Two things changed.

Why
---

Run mirror-signoff-2 failed the clock slew limit: 74.8 ps against 60 ps at
TT on 24 clock pins, all on one gated leaf of the front end
(``clknet_0__016828_``, a BUFx6f that drove twelve ``f_h`` flops). The
router's own timing of that layout at TT, on the kit update's extraction,
showed three such leaves, at 85 to 120 ps:

=========================  ==========  ==========================================
leaf net                   pins        new flops on it, and where the patch put them
=========================  ==========  ==========================================
``clknet_0__016828_``      25          12 mirror bits of ``f_slot``, ``r0`` to ``r4``: y = 8 to 188 um,
                                       against the leaf's buffer at y = 134 um
``clknet_0__016811_``      15          ``slot_mirror[1:0]``: y = 7 to 10 um, buffer at y = 119 um
``clknet_0__016461_``      15          ``skid_mirror[1:0]``: y = 178 to 181 um, buffer at y = 84 um
=========================  ==========  ==========================================

The patch had placed every new cell, flops too, at the mean place of the
cells on its data nets. The mirror bits ride beside the pipeline's data but
come from the descriptor's input register, so their data pulled them up to
157 um away from the leaf that clocks them, and that clock wire set the slew.

1. ``eco/mirror_patch.tcl`` now moves each new flop, before legalization,
   to the mean place of the sinks of the leaf of its gated tree that lies
   nearest to where its data put it, and then places the other new cells
   again between the flops. 89 flops moved, by 24.1 um at the median and
   157.5 um at most.
2. An ECO round took the kit ECO's margins at the time the rule was made,
   so run mirror-eco-1 repaired to 10 ps of setup at SS, not the 20 ps that
   its settings and its record name. The round now takes its level's own
   margins (``tools/eco.mk``), and this run aims at 20 ps of setup at SS and
   10 ps of hold at FF. The released 1.0 ECO keeps 10 and 10.

Patch
-----

As in mirror-eco-1: 2,167 cells added (89 of them flops), 120 removed,
6 flops moved from a clock gate's output to a leaf of its tree, 89 stitched
into the chain, 3,603 nets touched.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - setup at SS before (ps)
     - hold at FF before (ps)
     - hold in shift at FF before (ps)
     - slew violations at SS before
     - cells new, resized or moved
     - nets routed
   * - 1
     - -873.8
     - -16.7
     - -87.4
     - 811
     - 1,046
     - 2,188
   * - 2
     - -64.4
     - +11.9
     - -88.7
     - 0
     - 613
     - 1,689
   * - 3
     - +16.9
     - +11.9
     - -88.7
     - 0
     - 28
     - 77
   * - 4 (shift)
     - +19.8
     - +11.9
     - -88.7
     - 0
     - 14
     - 18
   * - after
     - +19.8
     - +11.9
     - +11.9
     - 0
     - \-
     - \-

Hold in shift mode after the rounds: +30.6 ps at SS, +17.3 at TT and +11.9
at FF. The slew violations before round 1 are the data nets that the moved
flops stretched; round 1 buffered them.

Clock slew of the clock pins at TT in the router's timing (``report.tcl``'s
extraction, not sign-off's): at most 37.3 ps (``u_front.r2_mirror[0]``),
against 36.1 ps on the released top, and 119.8 ps before this change.

Stages
------

``make mirror-stages``, worst setup into each touched stage at SS in
functional mode:

.. list-table::
   :header-rows: 1

   * - stage
     - released top (ps)
     - patch before repair (ps)
     - after the rounds (ps)
   * - front end wrap
     - +38.9
     - -558.3
     - +20.3
   * - address generator stage A
     - +11.0
     - +9.9
     - +21.1
   * - address generator fold
     - +33.3
     - -873.8
     - +19.9
   * - address generator weights
     - +17.9
     - +9.2
     - +20.8
   * - address generator stage C
     - +20.0
     - +15.4
     - +21.6

Kept cells and own checks
-------------------------

From ``make mirror-layout-figures`` and the checks after it, on this layout::

    level        start    kept resized   moved removed   added  kept %
    tmu         108254  107448     451     235     120    2641   96.89

- no banned cell (57 names) in the ECO bank's 38,425 and the ECO'd top's
  221,171 instances; SLVT 9.8% of the top's 110,768 cells;
- ``make mirror-residual``: nothing left to patch (simulation, 12,288
  patterns);
- ``make mirror-reset-x``: control outputs known for 256 cycles on the
  patched RTL, its synthesis and this layout's netlist;
- ``make mirror-scan-shift``: the top's chain of 21,728 flops (89 more than
  the released 21,639) and the bank's 1,726 shift through.

``runs/tmu_mirror_eco.png`` is drawn from this layout.
