bench-1: first runs of the testbench on the full RTL
====================================================

The twelve runs of the top-level testbench were run through sign-off
(`signoff run signoff/tmu.toml --only lock,design,bench`) on the RTL of
commit d6a5119.

Ten runs passed, with every result equal to the reference model's and the
counters equal to the testbench's own counts. The workload printed
`bilinear_cycles 1024`, `trilinear_cycles 1023` and `aniso_cycles 1017`.

`reset_core` and `reset_both` failed::

    fail run/test=reset_core,seed=9: ... memory valid 0 or credit 1 during core reset
    fail run/test=reset_both,seed=11: ... ready 1, result valid 0, memory valid 0 or credit 0 during core reset

The outputs follow a reset pin only after its two-stage synchronizer and the
output register, which is three edges. Gating the outputs with the raw pins
would have sent the raw reset past its synchronizer, which the crossing
check forbids, so the interface was changed to state the three-edge lag, and
the testbench checks from the third edge on.

A later run with the random start state (`+verilator+rand+reset+2`) then
failed on an assertion of the address generator at the first clock edge,
before the reset had reached it. The testbench now holds the design's
assertions off until the first reset has acted. All twelve runs then passed
(bench-2).
