mirror-eco-1: the functional ECO of release 1.1 on the released top
===================================================================

Release 1.1 adds mirrored repeat. Its RTL change is synthesized with the
released top's script and cell bars (``build/mirror/synth.v``, 79,345 cells
against 78,084) and laid into the released top of the kit update
(``build/eco/tmu/final.odb``) by ``make mirror-eco``. The bank is not touched:
the top keeps the released ECO bank's views and layout.

Patch
-----

``scripts/netlist_diff.py`` simulates the released top's own netlist (with its
scan flops, repair buffers and clock tree, ``scan_en`` held at 0) and the
patched synthesis on the same 12,288 random patterns, with register outputs
paired by name. Twelve blocks of patterns are used: even odds, mostly 0,
mostly 1, a bias for each input, and eight blocks in which each bus either
follows a shared word or runs free, so that tag compares and rare clock gate
enables are hit. A net of the patched netlist whose pattern matches a
released net is taken as that net. A first try with the first four blocks
alone never turned on the request input's clock gates (their enable holds a
26-bit tag compare) and asked for 70 new clock gates and 963 moved pins. The
patch is what is left::

    start 108254 instances, new 79345, new nets with a start twin 63653
    added 2167 (89 registers or named cells), removed 120, rewired pins 430, output ports with a new driver 32

Random patterns cannot prove two functions equal, and a first layout of this
patch missed four registers whose change a random address almost never
shows (run mirror-signoff-1). The registers that sign-off's equivalence check
names are listed in ``eco/mirror_force.txt``, and their whole fan-in is built
again from registers and ports; that added 97 cells.

The RTL keeps the change at the changed nets, as review row R22 asks. The
front end lays the sign bits of a mirrored coordinate over the 1.0 repeat
result, and the address generator inverts the 1.0 line and place fields of a
reflected tap. Both are XOR layers behind an instance that synthesis keeps
(``u_front.u_extend`` and ``u_core.u_addrgen.u_fold``), so the 1.0 values
reach them unchanged and the patch reuses the released cones. A first
version of the RTL made the change inside the wrap expressions, and synthesis
merged it into the shifters behind them: against the released synthesis
netlist it asked for 2,692 added and 1,805 removed cells.

``eco/mirror_patch.tcl`` then adds the 2,167 cells at the mean place of their
connected cells, legalizes them with every other cell locked, sweeps 120 dead
cells, moves 6 new flops from a clock gate's output to the nearest leaf of
its tree (the other 83 share a gate that drives its flops directly), stitches
the 89 new flops into the chain after the nearest flop on the same clock,
and routes the 3,570 touched nets.

Rounds
------

The kit update's rounds follow (``eco/round.tcl``), three in the flow's mode
and one in shift mode, with sizes and buffers only. The settings named 20 ps
of setup slack at SS and 10 ps of hold at FF, but the rounds took the kit
ECO's 10 ps of setup (a fault in the make rule, mended for run
mirror-eco-2), which is why they stop near +9.7 ps.

.. list-table::
   :header-rows: 1

   * - round
     - setup at SS before (ps)
     - hold at FF before (ps)
     - hold in shift at FF before (ps)
     - cells new, resized or moved
     - nets routed
   * - 1
     - -882.9
     - -42.8
     - -68.4
     - 1,096
     - 2,215
   * - 2
     - -57.0
     - +11.9
     - -81.3
     - 465
     - 1,249
   * - 3
     - +8.1
     - +11.9
     - -81.3
     - 15
     - 37
   * - 4 (shift)
     - +9.7
     - +11.9
     - -81.3
     - 15
     - 18
   * - after
     - +9.7
     - +11.9
     - +11.9
     - \-
     - \-

The hold misses in shift mode were the new scan links, which join a flop's
output to the next scan input with no wire to speak of; the shift round
buffered them. Slew and capacitance violations before round 1 fell to none.

Stages
------

No earlier run reported the address generator's stages alone.
``eco/stage_report.tcl`` (``make mirror-stages``) times the worst setup path
into each stage that the patch touches, at SS in functional mode on the kit
update's extraction.

.. list-table::
   :header-rows: 1

   * - stage (registers that close it)
     - released top (ps)
     - patch before repair (ps)
     - after the rounds (ps)
   * - front end wrap (``r1_xr``)
     - +38.9
     - -545.7
     - +9.7
   * - address generator stage A (``ra_*``)
     - +11.0
     - +10.3
     - +11.4
   * - address generator fold (``rb_column``, ``rb_ix``, ``rb_row``, ``rb_iy``)
     - +33.3
     - -882.9
     - +9.7
   * - address generator weights (``rb_w*``, ``rb_left``, ``rb_right``, ``rb_level_base``)
     - +17.9
     - +9.2
     - +10.9
   * - address generator stage C (``out_*``)
     - +20.0
     - +14.0
     - +13.5

The fold stage and the front end's wrap stage are now the level's worst. The
worst path of each runs from a wide register (the size of the level, or the
coordinate's carry chain) through the new sign or reflect selection into the
XOR layer. The rounds could not take them further without moving cells, which
they do not do.

Kept cells
----------

``scripts/kept_instances.py`` on the released and the ECO'd DEF::

    level        start    kept resized   moved removed   added  kept %
    tmu         108254  107539     337     258     120    2698   96.92

The 258 moved cells are cells that the rounds resized and then legalized
again. ``make mirror-residual`` simulates the ECO'd netlist against the
patched synthesis in the same way and finds nothing left to patch; fed the
released top instead, it fails with 2,533 cells, pins and ports that differ
(on the patch before the forced registers).
This is a simulation, not a proof: sign-off's equivalence checks are the
proof.

``runs/tmu_mirror_eco.png`` marks the added cells in red, the resized ones
in blue and the moved ones in green.
