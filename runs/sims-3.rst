Reset from X and scan shift on the current layouts (run sims-3)
================================================================

``make reset-x scan-shift`` ran on the RTL of commit 34afcac and on the
placed netlists of run top-route-3 (bank: run route-4).

The first attempt failed in the top's RTL simulation, which had not run since
the hit-latency assertion entered the core (commit 21688e7)::

    ERROR: rtl/tmu_core.sv:264: [ProcAssertFail] concurrent assertion failed
       Time: 500  Scope: tmu_reset_x_tb.dut.u_core.g_latency[0]

The core's ``rst_n`` is the output of its reset synchronizer, which is unknown
for the first edges of a four-state start, so ``disable iff (!rst_n)`` did not
hold the check off while ``$past(tap_valid)`` was still unknown. The design's
outputs were known throughout (``7 control outputs known``). The assertion now
holds off until the reset is a known 1 (``rst_n !== 1'b1``), which is the same
in the two-state simulator of the bench. No logic changed.

After the change every run passed:

==================  ==================================================
run                 result
==================  ==================================================
reset_bank_rtl      3 control outputs known for 256 cycles
reset_top_rtl       7 control outputs known for 256 cycles
reset_bank_synth    3 control outputs known for 256 cycles
reset_bank_placed   3 control outputs known for 256 cycles
reset_top_placed    7 control outputs known for 256 cycles
scan_bank           1,726 flops, non-inverting, 1,790 bits checked
scan_top            21,633 flops, inverting, 21,697 bits checked
==================  ==================================================

The bench passed at both levels through sign-off (``--only lock,design,bench``).
The scan and reset runs use the placed netlists, whose chains are those of the
routed layouts, not the routed netlists themselves.
