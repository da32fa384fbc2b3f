crossings-1: the reset bypass folded into logic
===============================================

A run of the crossings check on the placed top (`signoff run --only
crossings`) failed the reset entry: the raw `hresetn` reached more than 570
AHB registers after `test_mode` was held at 0.

Synthesis had built the test-mode bypass of the reset synchronizer,
`test_mode ? rst_in_n : rst_synced_n`, into one complex gate together with
the logic behind it. With the bypass gone as a net of its own, case analysis
could no longer cut the raw reset off, and every register that the
synchronized reset reaches was counted as reached by the raw pin.

The bypass is now an INVx1 and an AO22x1 instantiated in the reset
synchronizer wrapper and kept by the flow (commit d6a5119). With that change
the crossings check passed 7 of 7 items on the placed top in a trial build.
