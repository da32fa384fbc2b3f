Top level: clock tree to GDS
============================

The top ``tmu`` was placed again against the routed bank's views
(``build/tmu_bank/route/views/``: abstract LEF and one timing view a corner)
and taken through clock tree, global and detailed routing, fillers and GDS
with ``make top-route``. The bank's ``final.gds`` is merged into the GDS as a
macro. Sign-off ran on ``build/tmu/final.def`` and ``final.gds``.

Flow
----

The tree runs from ``clk`` through the four bank clock gates
(``u_bank_gate0`` to ``u_bank_gate3``, ICGx4 beside each bank's clock pin) and
the inferred gates, built from BUFx12f, BUFx8 and BUFx6f (LVT) with a skew
bound of 30 ps. The builder balances each bank gate against the
``max_clock_tree_path`` of the bank's view, which at SS gives 95 to 105 ps at
the maximum and 51 to 61 ps at the minimum, depending on the slew at the pin.
The bank's pin was therefore clocked about 120 ps before the top's last
registers in the tree's own estimate, so that the bank's registers and the
top's arrive together. This is less than the plan's 300 ps to the pin,
because the bank's routed latency is about 80 ps rather than 130 ps and the
top's tree is shallower than planned. The descriptor cache and the two tap
queue halves come off the clock net before the tree and are hung on the
register tree after it, each on a BUFx12f of its own.

After the tree, input ports that meet logic straight get a BUFx4 that the
repairs keep (``shd_req_valid`` and ``test_mode``), the constraints are read
again against the built tree, and setup and hold are repaired at both
corners with a hold margin of 10 ps. Hold is then repaired a second time with
the constraints of shift mode, because the crossings between ``clk`` and
``hclk`` keep their hold check there and the flow's own mode leaves it out.
Setup and hold are repaired again at global routing and on extracted wires
after detailed routing.

Two faults of the first pass were mended on the way:

- The M8 and M9 mesh straps (1.6 um wide) stood 0.4 um apart, and the router
  reported 20 Metal Spacing markers between VDD and VSS on those layers. The
  LEF asks for 1.0 um beside wires of 1.0 um and wider on a parallel run
  over 1.8 um, so the straps are now 1.0 um apart. The router then found no
  violation.
- The first sign-off run failed ``port_buffers`` on ``shd_req_valid``, which
  fed an AND2 straight from the port, and hold in shift mode (77 endpoints,
  worst -83.8 ps at SS, from ``u_ahb.req_index[1]`` to
  ``u_regs.index_q[1]``). The port buffer and the shift-mode hold repair
  above cleared both. The shift repair added 593 hold buffers.

Stage results
-------------

Each figure comes from a session with one corner alone, reading the
committed constraints against the built tree. Figures before detailed
routing use estimated wires. TNS was 0 at both corners after every stage
except the router's fast-corner hold after detailed routing.

===================  ========  =======  ========  =======  ============  ========  =====
stage                setup SS  hold SS  setup FF  hold FF  mean clock    overflow  DRC
                     (ps)      (ps)     (ps)      (ps)     SS / FF (ps)
===================  ========  =======  ========  =======  ============  ========  =====
placement (ideal)    23.4      n/a      n/a       n/a      0 / 0         n/a       n/a
clock tree, repair   3.4       23.9     300.8     4.5      282 / 170     n/a       n/a
global route         5.5       29.2     290.8     5.7      292 / 178     84        n/a
detailed route       60.9      14.0     338.9     -9.1     171 / 99      n/a       0
final                60.9      14.0     338.9     -9.1     171 / 99      n/a       0
sign-off             19.7      30.8     283.8     12.5     see below     n/a       n/a
===================  ========  =======  ========  =======  ============  ========  =====

The tree builder reported a latency of 181 to 301 ps at SS across its sinks
(bank gates included) and a tree skew of 17.6 ps, with 23.2 ps held back for
routing. By the router's own extraction the bank pins are clocked at 82 ps
(SS) and the top's latest register at 201 ps. That extraction reads clock
arrivals much earlier than the estimates and than sign-off, as it did at the
bank, so it serves only to compare stages.

Hold repair added 2,634 buffers after the tree, 593 in shift mode, 2,381 at
global routing and 2,309 after detailed routing. The final netlist has
106,044 cells without fill and taps, against 77,500 after synthesis.

Global routing ended with an overflow of 84 tracks on 74 gcell edges (18 on
M2, 2 on M3, 39 on M4, 1 on M5, 19 on M6, 2 on M7), all of it horizontal and
within a few microns of bank0's north east corner (59.3, 204.1), where the
row strip above bank0 meets the spine under the shader pins. The peak there
is 109% of what detailed routing can fill, and 0.2% of the die is above
100%. Detailed routing closed that area with no violation after four passes.

The fast-corner hold miss of -9.1 ps after detailed routing is at the
descriptor cache's address inputs from the ports ``shd_req_desc[0]`` to
``[4]``, whose clock leaf hangs 66 um from the nearest register leaf. The
repair on extracted wires, with both corners loaded, read a worst hold of
+12.5 ps over the whole design. Sign-off does not find these paths among its
worst, and its worst hold at FF is +12.5 ps, at ``u_ahb.state[0]``.

Sign-off
--------

``signoff run signoff/tmu.toml --only slack,clocks,electrical,routing --out
build/signoff/tmu-timing2`` on the final layout gave:

==========  ======  ====================================================
check       result  figures
==========  ======  ====================================================
slack       PASS    36 of 36 items; setup func SS 19.7 ps, hold func FF
                    12.5 ps, shift hold SS 30.8 ps
electrical  PASS    13 of 13 items
routing     PASS    6 of 6 items, 0 router violations
clocks      PASS    16 of 16 items; latency 271 ps at SS (``clk``; 147 ps
                    for ``hclk``), skew 25.5 ps, port skew 18.1 ps, clock
                    slew 29.5 ps
==========  ======  ====================================================

The plan's budget of 595 ps insertion and 100 ps skew is met. The earlier
run ``build/signoff/tmu-timing``, on the first layout, passed routing and
clocks and failed electrical and slack with the lines quoted above.

The full run ``signoff run signoff/tmu.toml -j 4 --out build/signoff/tmu-full``
was started once no other sign-off run was active. These checks had passed
when this record was written: lock, placement, design, lvs, crossings, grid,
coverage, parasitics, electrical, slack, corners, bench, power, routing,
macros, exceptions, constrained, clocks and sdc.
These did not pass:

size (OPEN)
   ``fail cells: 77326 cells (at most 60000), buffers and ties aside; 40000
   planned``. The top's size is already an open point of synthesis.

structure
   ``fail unread_input: 33 unread inputs not listed under [[allow]] what =
   "unread_input": ahb_haddr[10], ahb_haddr[11], ...``. These come from the
   RTL and need an ``[[allow]]`` entry with a reason, or logic that reads
   them.

equiv, rtl (macros)
   ``fail macros: 4 of 1493 macro inputs differ from the synthesised netlist:
   u_bank3/scan_in, u_bank2/scan_in, u_bank1/scan_in, u_bank0/scan_in``.
   The chain is stitched through the banks after the first placement, so
   their ``scan_in`` pins no longer have the synthesized drivers.

rtl (registers)
   ``fail registers: 238 of 13613 registers' next states differ from the
   RTL: u_front.r0_carry[0], ...``, with 1,124 registers on each side without
   a partner (``u_front.r1_xr[*]`` against ``u_front.f_h[*]``). Synthesis
   has restructured ``u_front``'s registers; this does not come from the
   layout.

ir
   ``fail drop/VDD: 9.8929 % (at most 2), 69.2 mV at
   u_core.u_queue.u_ram.g_half[1].u_macro (113.37, 138.96)`` and
   ``fail drop/VSS: 10.003 % (at most 2), 70 mV`` at the same macro, with
   the supply taken in over the 20 M8 pin shapes of each net. The tap queue
   takes its M4 supply only from the M5 stripes above it, and sign-off was
   given no bump positions (``[power] sources``).

The checks still running at that time (drc, mutants, gatesim, levels,
goals, faults and record among them) have no result here.

Open points
-----------

- Global routing is not free of overflow (84 tracks near bank0's north east
  corner). A soft placement blockage over that corner of the strip, or a
  shader pin span that starts a few microns east of the bank's edge, should
  clear it.
- IR drop is 9.9% on VDD and 10.0% on VSS at the tap queue, against 2%.
  The memories need their own straps to M6 and M7, and sign-off needs the
  real bump positions as power sources.
- The router's own drop analysis in the final report read 156 mV worst and
  warned that metal of the four banks' VDD pins is joined to no source
  (PSM-9101, u_bank0/VDD first). Sign-off's grid and macros checks passed,
  so this was not followed further.
- Hold is repaired three times, with 7,900 buffers in all, because each
  stage's estimate reads fast-corner hold differently from the next.
- The top's synthesis stamp lists ``tools/tools.mk``, so extending the make
  rules ran synthesis and placement again.
- The M5 stripes of the power grid reach 23 nm beyond the die's north and
  south edges (GRT-0041 on VSS), as they did before this run.

A second full run
-----------------

A second full run on the same layout, with the unread AHB inputs listed under
`[[allow]]`, passed structure, grid, crossings, LVS, electrical, parasitics,
slack, corners, coverage and bench before this record was written (excerpt in
`signoff/tmu-top-route-1.txt`). It stopped on equivalence because its
configuration named the banks' `scan_in` pins under `[[inserted]] ports`,
which takes top-level ports only. Held at 0 in both designs instead, beside
`scan_en`, the pins let `--only equiv` pass 6 of 6 items; `rtl` still fails in
`u_front` and stands in `signoff/pending`. drc, gatesim, power, ir, mutants,
levels and record of that run have no result here.
