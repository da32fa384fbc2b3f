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

State of delivery
-----------------

The bank is routed to GDS and signed off, with its routed abstract and its
slow, typical and fast timing views, each written in a session of its own
without the clock port's driving cell (`make bank-route`). The top is routed
to GDS on those views (`make top-route`) and meets setup and hold at every
corner, but it is not signed off: its size, its static IR drop and the
register comparison of its netlist with the RTL are open, as listed in
`signoff/pending` and in the README. Flat timing across both levels, the
flat clock skew and the ECO onto the kit update are not done yet.
