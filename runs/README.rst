Runs
====

Each run that decided something has a row here and a record of its own. WNS
and TNS are setup slack at SS in ns; hold is the worst hold slack at FF. A
dash means the stage does not give the figure. Placement figures use ideal
clocks and placement parasitics, so they are estimates. The builds and
releases are told in order in `Build and release history <history.rst>`_.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - 5e1f96d
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - 5e1f96d
     - tmu_bank
     - detailed placement
     - +0.034
     - 0
     - \-
     - \-
     - \-
     - 5,328 (die)
     - `place-1 <place-1.rst>`_
   * - place-1
     - 5e1f96d
     - tmu
     - detailed placement
     - +0.039
     - 0
     - \-
     - \-
     - \-
     - 48,303 (die)
     - `place-1 <place-1.rst>`_
   * - crossings-1
     - 5e1f96d
     - tmu
     - detailed placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `crossings-1 <crossings-1.rst>`_
   * - bench-1
     - d6a5119
     - tmu
     - RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench-1 <bench-1.rst>`_
   * - bench-2
     - 1dd337e
     - tmu
     - RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench-2 <bench-2.rst>`_
   * - synth-2
     - 1dd337e
     - tmu
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `synth-2 <synth-2.rst>`_
   * - place-2
     - 7bc06ab
     - tmu_bank
     - detailed placement
     - +0.040
     - 0
     - \-
     - \-
     - \-
     - 5,328 (die)
     - `place-2 <place-2.rst>`_
   * - place-3
     - 1dd337e
     - tmu
     - detailed placement
     - +0.039
     - 0
     - \-
     - \-
     - \-
     - 45,728 (die)
     - `place-3 <place-3.rst>`_
   * - route-1
     - 1dd337e
     - tmu_bank
     - GDS, sign-off
     - +0.028
     - 0
     - +0.015
     - 0
     - 0
     - 5,328 (die)
     - `route-1 <tmu_bank_route.rst>`_
   * - place-4
     - fe5f5e4
     - tmu
     - detailed placement
     - +0.021
     - 0
     - \-
     - \-
     - \-
     - 45,728 (die)
     - `place-4 <place-4.rst>`_
   * - route-2
     - fe5f5e4
     - tmu_bank
     - GDS, sign-off
     - +0.030
     - 0
     - +0.014
     - 0
     - 0
     - 5,328 (die)
     - `route-2 <route-2.rst>`_
   * - route-3
     - c137850
     - tmu_bank
     - GDS, SIGNOFF PASS
     - +0.027
     - 0
     - +0.012
     - 0
     - 0
     - 5,328 (die)
     - `route-3 <route-3.rst>`_
   * - cov-1
     - 5dbccad
     - tmu
     - RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `cov-1 <cov-1.rst>`_
   * - figures-1
     - c137850
     - tmu_bank
     - GDS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `figures-1 <figures-1.rst>`_
   * - top-route-1
     - 70b0eea
     - tmu
     - GDS, timing sign-off
     - +0.020
     - 0
     - +0.012
     - 84
     - 0
     - 45,959 (die)
     - `top-route-1 <top_route.rst>`_
   * - route-4
     - 18287e1
     - tmu_bank
     - GDS, SIGNOFF PASS
     - +0.027
     - 0
     - +0.012
     - 0
     - 0
     - 5,328 (die)
     - `route-4 <route-4.rst>`_
   * - top-route-2
     - fd90618
     - tmu
     - GDS, stage reports
     - +0.065 (router)
     - 0
     - -0.010 (router)
     - 24
     - 0
     - 45,959 (die)
     - `top-route-2 <top-route-3.rst>`_
   * - top-route-3
     - 02abb53
     - tmu
     - GDS, sign-off of timing, IR, registers
     - +0.018
     - 0
     - +0.010
     - 4
     - 0
     - 45,959 (die)
     - `top-route-3 <top-route-3.rst>`_
   * - flat-2
     - 7fe0c0c
     - both
     - flat timing of the routed levels
     - +0.018
     - 0
     - +0.010
     - \-
     - \-
     - \-
     - `flat-2 <top-route-3.rst>`_
   * - top-signoff-1
     - 7fe0c0c
     - tmu
     - GDS, SIGNOFF OPEN (size)
     - +0.018
     - 0
     - +0.010
     - 4
     - 0
     - 45,959 (die)
     - `top-signoff-1 <top-signoff-1.rst>`_
   * - sims-3
     - 34afcac
     - both
     - reset from X, scan shift
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `sims-3 <sims-3.rst>`_
   * - bank-signoff-2
     - e4be4ca
     - tmu_bank
     - GDS, SIGNOFF PASS
     - +0.027
     - 0
     - +0.012
     - 0
     - 0
     - 5,328 (die)
     - `bank-signoff-2 <bank-signoff-2.rst>`_
   * - idle-1
     - e2081cf
     - tmu
     - GDS, idle and load power
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `idle-1 <idle-trace.rst>`_
   * - whatif-1
     - 1825597
     - both
     - kit update what-if on the routed layouts
     - +0.007 (top), +0.010 (bank)
     - 0
     - +0.013
     - \-
     - \-
     - \-
     - `whatif-1 <whatif-1.rst>`_
   * - flat-3
     - d5effc8
     - both
     - flat timing on merged parasitics
     - +0.018
     - 0
     - +0.010
     - \-
     - \-
     - \-
     - `flat-3 <flat-3.rst>`_
   * - top-route-4
     - e2081cf
     - tmu
     - GDS, sign-off timing checks
     - +0.022
     - 0
     - +0.012
     - 521 over adjusted capacity, none short
     - 0
     - 45,959 (die)
     - `top-route-4 <top-route-4.rst>`_
   * - bench-3
     - d26ff75
     - tmu
     - bench, mutants 26 of 30, coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench-3 <bench-3.rst>`_
   * - eco-1
     - d67bdea
     - tmu_bank
     - ECO to GDS, SIGNOFF PASS but record
     - +0.023
     - 0
     - +0.012
     - \-
     - 0
     - 5,328 (die)
     - `eco-1 <eco-1.rst>`_
   * - eco-2
     - d67bdea
     - tmu
     - ECO to GDS, sign-off timing checks
     - +0.018
     - 0
     - +0.012
     - \-
     - \-
     - 45,959 (die)
     - `eco-2 <eco-2.rst>`_
   * - signoff-3
     - 73c9d8e
     - both, both builds
     - make signoff, clean checkout: frozen SIGNOFF PASS at both levels, ECO bank SIGNOFF PASS
     - +0.022 (top), +0.027 (bank)
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `signoff-3 <signoff-3.rst>`_
   * - flat-4
     - fee968d
     - both
     - flat timing of signoff-3's frozen runs
     - +0.022
     - 0
     - +0.012
     - \-
     - \-
     - \-
     - `signoff-3 <signoff-3.rst>`_
   * - signoff-4
     - 7b20920
     - both, both builds
     - make signoff, clean checkout, 2 h 59 min 41 s: all four configurations SIGNOFF PASS with --record, every own check passed, hand-off written
     - +0.018 (ECO top), +0.022 (top), +0.023 (ECO bank), +0.027 (bank)
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `signoff-4 <signoff-4.rst>`_
   * - release-1
     - 7b20920 with the record of 53bdca0
     - both, both builds
     - signoff run --release on the four configurations: SIGNOFF PASS on all four, record check passed
     - as signoff-4
     - 0
     - as signoff-4
     - \-
     - 0
     - 45,959 (die)
     - `release-1 <release-1.rst>`_
   * - mirror-eco-1
     - d54d6fe
     - tmu, release 1.1
     - functional ECO on the released top to GDS: 2,167 cells added and 120 removed by the patch, four rounds of repair; own figures at SS and FF
     - +0.010
     - 0
     - +0.012
     - \-
     - \-
     - 45,959 (die)
     - `mirror-eco-1 <mirror-eco-1.rst>`_
   * - mirror-signoff-1
     - the first 1.1 patch, before d54d6fe
     - tmu, release 1.1
     - whole sign-off, stopped after 80 minutes: equiv, parasitics, electrical and power failed
     - +0.004 (ECO's own)
     - 0
     - \-
     - \-
     - \-
     - 45,959 (die)
     - `mirror-signoff-1 <mirror-signoff-1.rst>`_
   * - mirror-signoff-2
     - d54d6fe
     - tmu, release 1.1
     - whole sign-off, SIGNOFF FAIL: 26 checks passed, parasitics, clocks, power and IR failed
     - +0.019
     - 0
     - +0.003
     - \-
     - 0
     - 45,959 (die)
     - `mirror-signoff-2 <mirror-signoff-2.rst>`_
   * - mirror-eco-2
     - 58ff74e
     - tmu, release 1.1
     - functional ECO on the released top to GDS with new flops on their clock leaves and rounds at 20 ps of setup; own figures at SS and FF
     - +0.020
     - 0
     - +0.012
     - \-
     - \-
     - 45,959 (die)
     - `mirror-eco-2 <mirror-eco-2.rst>`_
   * - mirror-signoff-3
     - 58ff74e
     - tmu, release 1.1
     - whole sign-off with --record, ended by the kernel for want of memory after 53 minutes, with 18 checks passed (clocks among them: slew 35.6 ps at TT) and none failed; its figures are those of signoff-5
     - \-
     - \-
     - \-
     - \-
     - \-
     - 45,959 (die)
     - `signoff-5 <signoff-5.rst>`_
   * - signoff-5
     - a44533c
     - both, three builds
     - make signoff, clean checkout, not complete: tmu_bank, tmu_bank_eco, tmu and tmu_mirror SIGNOFF PASS with --record; tmu_eco's run ended by the kernel for want of memory
     - +0.027 (1.1 top), +0.022 (top), +0.023 (ECO bank), +0.027 (bank)
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `signoff-5 <signoff-5.rst>`_
   * - release-2
     - 77b0473
     - tmu, release 1.1
     - signoff run --release on tmu_mirror: SIGNOFF PASS, 31 checks, record check 30 of 30
     - +0.027
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `release-2 <release-2.rst>`_
   * - signoff-6
     - 0177924
     - both, three builds
     - make signoff, clean checkout, complete in 4 h 50 min: tmu_bank, tmu_bank_eco, tmu, tmu_eco and tmu_mirror SIGNOFF PASS with --record, every own check passed, hand-off of the three builds (103 files)
     - +0.027 (1.1 top), +0.018 (ECO top), +0.022 (top), +0.023 (ECO bank), +0.027 (bank)
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `signoff-6 <signoff-6.rst>`_
   * - mirror-faults-1
     - 0177924
     - tmu, release 1.1
     - make mirror-faults on the build of signoff-6: each own check of 1.1 fails on its bad input
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `signoff-6 <signoff-6.rst>`_
   * - signoff-7
     - a95d3e3
     - both, three builds
     - second make signoff, clean checkout, complete in 5 h 5 min: all five configurations SIGNOFF PASS with --record, every own check passed, every report figure, layout checksum and the hand-off manifest of 103 files equal to signoff-6's
     - +0.027 (1.1 top), +0.018 (ECO top), +0.022 (top), +0.023 (ECO bank), +0.027 (bank)
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `signoff-7 <signoff-7.rst>`_
   * - recovery-class-1
     - 7d63862
     - tmu, release 1.2
     - make recovery-class on the 1.1 build of signoff-6: every cell of the 1.1 top by origin, 8,669 hold buffers, 1.61 mW estimated within the margins; the targets set at 44.8 mW and 108,000 cells
     - +0.020 (rounds' timer)
     - 0
     - +0.012
     - \-
     - \-
     - 45,959 (die)
     - `recovery-class-1 <recovery-class-1.rst>`_
   * - recovery-eco-1
     - dc687fb
     - tmu, release 1.2
     - make recovery-eco: 4,160 hold buffers out in five batches, 22,679 cells sized or given a slower flavor, three rounds; attempts A, B and D stopped or missed, attempt C signed off
     - +0.017 (rounds' timer)
     - 0
     - +0.011
     - \-
     - \-
     - 45,959 (die)
     - `recovery-eco-1 <recovery-eco-1.rst>`_
   * - power-recovery-check
     - before cb9b257
     - tmu, release 1.2
     - sign-off's power check alone on attempt B: 45.17 mW of the top's standard cells, over the 44.8 mW goal
     - \-
     - \-
     - \-
     - \-
     - \-
     - 45,959 (die)
     - `recovery-eco-1 <recovery-eco-1.rst>`_
   * - recovery-signoff-1
     - dc687fb
     - tmu, release 1.2
     - tmu_recovery SIGNOFF PASS with --record, 30 checks, both goals met (44.75 mW, 107,414 cells); own checks of the 1.2 build
     - +0.026
     - 0
     - +0.009
     - \-
     - 0
     - 45,959 (die)
     - `recovery-signoff-1 <recovery-signoff-1.rst>`_
   * - release-3
     - e26e4f7
     - tmu, release 1.2
     - signoff run --release on tmu_recovery against the record of recovery-signoff-1, 12:04 to 13:01: SIGNOFF PASS, 31 checks
     - +0.026
     - 0
     - +0.009
     - \-
     - 0
     - 45,959 (die)
     - `recovery-signoff-1 <recovery-signoff-1.rst>`_
   * - reset-first-1
     - 007c69c
     - tmu, releases 1.0 and 1.1
     - AHB slave's first hclk cycle after a fabric reset: the bench's reset_fabric run fails before the fix (five errors) and passes after it, at both releases
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `reset-first-1 <reset-first-1.rst>`_
   * - reset-signoff-1
     - 55563be
     - both, frozen build
     - rebuilt from synthesis with the AHB fix; tmu_bank SIGNOFF PASS, 28 checks; tmu SIGNOFF PASS, 29 checks
     - +0.016
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `reset-signoff-1 <reset-signoff-1.rst>`_
   * - reset-signoff-1
     - 55563be
     - both, ECO build
     - kit update and ECO on the rebuilt layouts; tmu_bank_eco SIGNOFF PASS, 29 checks; tmu_eco SIGNOFF PASS, 30 checks
     - +0.016
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `reset-signoff-1 <reset-signoff-1.rst>`_
   * - release-4
     - 03f5b3d
     - tmu, both builds
     - signoff run --release on tmu and tmu_eco against the record of reset-signoff-1: SIGNOFF PASS, 30 and 31 checks
     - +0.016
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `reset-signoff-1 <reset-signoff-1.rst>`_
   * - recovery-eco-2
     - 1bff674
     - tmu, release 1.2
     - make recovery-eco on the rebuilt 1.1 top: 4,242 hold buffers out, 22,293 cells sized; 108,550 placed cells against the goal of 108,000; attempt E (drivers over blocks kept) 108,513
     - +0.018 (rounds' timer)
     - 0
     - +0.011
     - \-
     - \-
     - 45,959 (die)
     - `recovery-eco-2 <recovery-eco-2.rst>`_
   * - reset-signoff-1
     - 95026ed
     - tmu, release 1.1
     - the 1.1 patch on the rebuilt ECO top, with u_ahb.fabric_write forced; tmu_mirror SIGNOFF PASS, 30 checks, after a failed equivalence and a run ended for want of memory
     - +0.025
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `reset-signoff-1 <reset-signoff-1.rst>`_
   * - release-5
     - afad593
     - tmu, release 1.1
     - signoff run --release on tmu_mirror against the record of reset-signoff-1: SIGNOFF PASS, 31 checks; a first attempt beside two other top runs was ended by the kernel for want of memory
     - +0.025
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `release-5 <release-5.rst>`_
   * - reset-faults-1
     - afad593
     - both, 1.0 and 1.1
     - the own checks' fault targets on the rebuilt builds: each check fails on its bad input
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release-5 <release-5.rst>`_
   * - signoff-8
     - 1c8b4c7
     - both, three builds
     - make signoff, clean checkout of the fixed design, in 5 h 21 min 52 s: all five configurations SIGNOFF PASS with --record, every own check passed, every figure but the simulator's time and every layout checksum equal to reset-signoff-1's; the hand-off manifest of 103 files byte for byte the committed one
     - +0.025 (1.1 top), +0.016 (ECO top), +0.016 (top), +0.023 (ECO bank), +0.027 (bank)
     - 0
     - +0.012
     - \-
     - 0
     - 45,959 (die)
     - `signoff-8 <signoff-8.rst>`_
