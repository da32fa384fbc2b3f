Bank partition: clock tree to GDS
=================================

The placed bank (``make bank-place``, 14,804 cells after synthesis, worst setup
slack 40 ps at SS on ideal clocks) was taken through clock tree, global and
detailed routing, fillers and GDS with ``make bank-route``, and the full
sign-off was run on ``build/tmu_bank/final.def`` and ``final.gds``.

Flow
----

The clock tree is built from BUFx12f, BUFx8 and BUFx6f (LVT) with a skew
bound of 20 ps. The three memories come off the clock net before the tree and
each gets a leaf of its own after it: a BUFx12f at its clock pin, fed from the
level above the nearest register leaf. A first try that put them straight on a
register leaf clocked the west data macro about 30 ps after the registers
around it, because its 25 fF clock pin loaded that leaf. Hold at its inputs
then needed 560 buffers at a 10 ps margin.

After the tree the constraints are read again, so that the port budgets count
from the built tree, and setup and hold are repaired at both corners with a
hold margin of 10 ps. Global routing repairs once more on its own estimate.
Fast-corner hold read up to 25 ps better there than on extracted wires, so
setup and hold are repaired a third time on extracted wires after detailed
routing, and the changed nets are routed again.

Stage results
-------------

Each figure below comes from a session with that corner alone, reading the
committed constraints against the built tree. Clock and stage trees before
detailed routing are estimates. TNS was 0 at both corners after every stage.

=======================  =========  ========  =========  ========  ============
stage                    setup SS   hold SS   setup FF   hold FF   mean clock
                         (ps)       (ps)      (ps)       (ps)      SS / FF (ps)
=======================  =========  ========  =========  ========  ============
placement (ideal)        40.3       n/a       n/a        n/a       0 / 0
clock tree and repair    21.5       34.8      429.0      11.4      144 / 82
global route             17.5       34.4      432.3      12.4      146 / 84
detailed route, final    49.2       35.1      460.8      1.9       87 / 51
sign-off                 27.8       37.8      443.3      14.9      133 / 77
=======================  =========  ========  =========  ========  ============

Hold repair added 431 buffers after the tree, 16 at global routing and 70
after detailed routing. The tree has 60 buffers and 3 memory leaves. Global
routing ended with no overflow (571 tracks over capacity after the first
routes, none after three extra passes) and a peak use of 105% in a 2.3 um
square near the middle of the bank. Detailed routing ended with 0 violations
after five passes, and the antenna check found nothing (the kit has no
antenna rules). The final design area is 3,624 um2 (69% of the core).

The router's own extraction gives a mean clock arrival of 87 ps at SS, where
sign-off reads 133 ps. Its setup and hold figures differ from sign-off's by
up to 21 ps in setup and 13 ps in hold, so they serve only to compare stages.

Sign-off
--------

``signoff run signoff/tmu_bank.toml --out build/signoff/tmu_bank-full`` ended
with SIGNOFF FAIL. The key figures are:

============================  ============  =============================
figure                        value         limit
============================  ============  =============================
setup slack, func SS          27.8 ps       0
hold slack, func FF           14.9 ps       0
clock latency, SS             133 ps        250 (plan)
clock skew                    16.9 ps
port skew                     12.3 ps       30 (ASAP7)
clock slew                    31.5 ps       60 (ASAP7)
router violations             0             0
DRC violations                0             0 (10,701 stock markers apart)
placed cells                  16,335        44,000
wire length                   70,809 um
============================  ============  =============================

These checks passed: lock, placement, grid, macros, size, structure, design,
equiv, crossings, parasitics, electrical, slack, corners, routing, lvs,
clocks, exceptions, sdc, drc and rtl.

These failed:

bench, coverage, mutants, gatesim, power, ir
   The testbench of the bank is the top's, and it instantiates the top's
   memories fakeregfile_128x64 and fakeram7_64x256, which had no
   ``[[macro]]`` entry in the bank's configuration (MODMISSING). Power and
   IR drop need the workload's activity, so they failed with it. The two
   entries were added with the models in ``tb/models/``. A run of these six
   checks alone (``build/signoff/tmu_bank-func``) then passed bench,
   coverage and mutants, and failed the three below.

gatesim, power, ir
   On the final netlist the bench reports "scan_out not low in functional
   mode" from every start state (16,368 errors). The RTL ties ``scan_out``
   low, but the stitched chain drives it through a buffer, because the bank
   has no ``test_mode`` input with which the stitch would gate it. The bank's
   RTL needs a ``test_mode`` port (or the stitch a gate on ``scan_en``).
   Power and IR drop use the same workload run and failed with it.

record
   ``runs/signoff.csv`` has no row for ``tmu_bank``. A run with ``--record``
   must write it, and the row must be committed.

Open points
-----------

The GDS and DEF that sign-off judged hold 365 ``HB1xp67`` and ``HB2xp67`` delay
cells, which the project bars. The flow drops the list of barred cells at the
detailed-route stage, so the repair after detailed routing could pick them.
The list is now set again in that repair. In a separate run from the same
global route, that repair used none of them, added 213 hold buffers, and gave
5.8 ps of fast-corner hold in the router's own reading. That version has not
been taken through fillers, GDS and sign-off, because placement could not be
run again at the time (a placement check added beside it failed on the scan
enables as unconstrained endpoints).

Fast-corner hold has 14.9 ps at sign-off. Hold inside the bank reads 4 to 6
ps worse in the top's flat timing, so about 9 ps should remain there.

The routed views (``build/tmu_bank/route/views/``) are written from the final
database, one corner a session. The top still reads the placed views in
``build/tmu_bank/``.
