place-1: first placement of both levels
=======================================

Both levels were taken from synthesis through detailed placement by the stock
flow with the project's floorplan, grid and scan scripts (scripts of commit
77d3735 on the RTL of commit 5e1f96d), at 8 threads. Timing is at SS with scan
flops, clock gates, 5% derates and the uncertainties, with ideal clocks and
placement parasitics.

======================  ============  =============
figure                  tmu_bank      tmu
======================  ============  =============
die (um)                60.91 x 87.48 219.78 x 219.78
cells after placement   15,776        102,440
WNS (ps)                +34.4         +38.7
TNS                     0             0
SLVT share              5.3%          13.3%
======================  ============  =============

The top did not fit the plan's outline. A square die set by the bank column
(186.84 um) would leave a spine of about 65 um, which the top's cells fill
past 100%. The spine was widened until the top starts at 50% utilization,
which gives 219.78 um a side with the banks centred on the channel.

The floorplan check passed at both levels, and failed as it should on a bad
setting::

    $ python3 scripts/check_floorplan.py tmu_bank build/tmu_bank --set MAX_ROUTING_LAYER=M7
    FAIL  layers: signals up to M7, the limit is M6
    1 failed

`signoff run --early` on both placed DEFs gave SIGNOFF PARTIAL, with lock,
placement taps, sdc, constrained and exceptions passing.

Not run at this stage: clock tree, routing, hold repair, GDS and IR drop.
