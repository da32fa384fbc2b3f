Integration notes
=================

The TMU is delivered as the top level `tmu` with four copies of the hardened
bank `tmu_bank` inside it. This note gives what a chip integrator needs beyond
the ports and registers of the TMU interface.

Bring-up
--------

1. Run `clk` and `hclk`, and hold `rst_n` and `hresetn` low for at least their
   minimum lengths (TMU interface, "Resets").
2. Release the resets in either order.
3. Write TEX_BASE_LO/HI and DESC_BASE_LO/HI, then COMMAND.LOAD.
4. Poll STATUS until BUSY is 0 and LOADED is 1. The request port opens then.

A base written afterwards takes effect only at the next LOAD, which drains
the quads in flight, clears every cached line and descriptor and then opens
the request port again. A texture or descriptor rewritten in memory needs
COMMAND.INVALIDATE before quads read it.

The shader and the memory partner share `rst_n` with the TMU. After a core
reset the memory partner holds no credit and waits for the four that the TMU
returns, and it must not deliver beats of requests made before the reset.

Clocks and timing
-----------------

==============  ==========  ================================================
clock           period      notes
==============  ==========  ================================================
`clk`           1.0 ns      the north end of the spine; the bank clocks are gated at the top
`hclk`          2.5 ns      AHB only; asynchronous to `clk`
==============  ==========  ================================================

Port budgets are set against the mean clock arrival at the TMU's port
registers: 350 ps on the shader ports, 500 ps on the memory ports and 1.0 ns
on the AHB port, with a BUFx4 driver and 4 fF load on every port. The
constraints are `constraints/tmu.sdc` (modes from `SIGNOFF_MODE`: `func` and
`shift`) and `constraints/tmu_bank.sdc` for the bank.

Scan
----

One chain runs from `scan_in` through the top's flip-flops and the four banks
to `scan_out`, stitched by location. `scan_en` and `test_mode` are high in
shift mode (100 MHz on both clocks). In test mode each reset synchronizer is
bypassed, so the reset pins drive the resets directly. `scan_out` is low in
functional mode.

Physical
--------

The die is square with the shader pins on the north edge, the memory and
test pins on the south edge and the AHB pins at the east end of the channel
between the bank rows (sizes in the plan's "Floorplan" section). The top
routes signals on M1 to M7, and M8 and M9 carry the power mesh. The bank
routes on M1 to M6, with its supply pins on M6.

The die is 214.38 x 214.38 um and each bank 60.912 x 87.48 um. The static IR
drop figures assume that the chip feeds the TMU from bumps on the M9 straps:
a 40 um grid for each rail, VSS shifted by 20 um in x and y from VDD, the
first VDD bump at (17.19, 17.19) um from the die's lower left corner, with a
16 um pad. A sparser feed raises the drop at the top's share, which is 2% of
the 3% a rail.

State of delivery
-----------------

The bank is routed to GDS and signed off, with its routed abstract and its
slow, typical and fast timing views, each written in a session of its own
without the clock port's driving cell (`make bank-route`). The top is routed
to GDS on those views (`make top-route`). Its whole sign-off run is open only
on its size, and flat timing over both levels meets setup and hold at every
corner and mode, with 55 ps of core clock skew. The unit's idle power is
26.5% of full load against 15%, because the top's own clock network and
registers keep switching with no request. Both misses are listed in
`signoff/pending` and in the README. The ECO onto the kit update is not done
yet.
