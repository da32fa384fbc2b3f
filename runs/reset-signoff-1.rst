Sign-off of the tops rebuilt with the AHB fix (runs reset-signoff-1, reset-checks-1, release-4)
===============================================================================================

The AHB slave's fix (run reset-first-1) changes the top's RTL, so every top
was built again from synthesis on a clone of the fixed commits, with `build/`
empty: the bank and the top on the current kit, the kit update and the ECO
of both levels, the 1.1 patch on the ECO top and 1.2's recovery on the 1.1
top. The layouts took 24 minutes (19:11 to 19:35 UTC, 25 December, `make -j 3
recovery-eco`). The sign-off runs were then started by hand, each with
`--record` and its own folder, at most three top sessions at once.

The bank's RTL, constraints and flow did not change, and the rebuilt frozen
bank has the same routed database checksum as the released one. Both banks'
whole runs are SIGNOFF PASS with their records unchanged.

Verdicts
--------

==============  =========================  ===========================
configuration   whole run, ``--record``    release bars, ``--release``
==============  =========================  ===========================
tmu_bank        SIGNOFF PASS, 28 checks    stands on run release-1
tmu_bank_eco    SIGNOFF PASS, 29 checks    stands on run release-1
tmu             SIGNOFF PASS, 29 checks    SIGNOFF PASS, 30 checks
tmu_eco         SIGNOFF PASS, 30 checks    SIGNOFF PASS, 31 checks
==============  =========================  ===========================

The whole runs of the tops ran from 19:59 to 21:01 at `-j 5`, and their
release bars (run release-4) from 21:03 to 22:26 at `-j 4`, against the
record of commit 03f5b3d. The check lines are in `signoff/NAME-reset-signoff-1.txt`
and `signoff/NAME-release-4.txt`.

Figures
-------

==================================  ======================  ======================
figure                              frozen                  ECO
==================================  ======================  ======================
setup, SS (bank / top)              +27.2 / +16.5 ps        +23.2 / +16.5 ps
hold, FF (bank / top)               +12.1 / +11.8 ps        +12.3 / +12.3 ps
clock at the top (latency, skew)    315.1 ps, 36.1 ps       320.5 ps, 38.1 ps
flat, SS func (setup)               +16.4 ps                +14.7 ps
flat, FF (hold)                     +11.8 ps                +12.3 ps
flat skew and insertion, SS         45.6 ps, 269.6-344.7    46.4 ps, 275.4-351.8
IR drop VDD (bank / top / sum)      0.633 / 1.343 / 1.976%  0.646 / 1.348 / 1.994%
IR drop VSS (bank / top / sum)      0.424 / 1.092 / 1.516%  0.426 / 1.113 / 1.539%
power, load window (top run)        173.6 mW                174.5 mW
top's standard cells, load          44.73 mW                45.29 mW
idle power, whole unit's cells      4.1% of full load       4.1% of full load
cells placed (top)                  109,258                 109,448
cells in synthesis (top)            77,873                  same netlist
SLVT share, routed top              7.7%                    7.7%
kept instances (bank / top)         \-                      99.97% / 99.76%
==================================  ======================  ======================

Against the layouts of run signoff-4 the top lost 5.4 ps of setup in the
frozen build and 1.5 ps in the ECO build, and its flat skew rose from 37 to
46 ps. The new placement left 1,177 more cells in the frozen top, most of
them repair buffers, from 204 fewer in synthesis. Mutants (26 of 30, 18 of 20
in control) and coverage (98.6% of lines, 97.6% of branches) are as before.

Own checks (run reset-checks-1)
-------------------------------

Reset from X (RTL, synthesis and placed netlists), scan shift (21,641 flops
through the top and the banks, 1,726 in a bank), idle power, SLVT share,
floorplan, flat timing, IR shares, kept instances and banned cells passed on
both builds. Their fault targets were not run again.

Release 1.1
-----------

The first whole run of `tmu_mirror` failed its equivalence check::

    FAIL  equiv        5 of 6 items passed, 478 s
            fail registers: 1 of 14831 registers' next states differ from the synthesised netlist: u_ahb.fabric_write

The patch, found by random patterns, had left the write strobe's fan-in as
it was, and the patterns never reach a transfer held in the fabric reset's
last cycle. The strobe joined the registers whose whole fan-in the patch
rebuilds (`eco/mirror_force.txt`), and 1.1 and 1.2 were built again. A second
run passed equivalence but was ended by the kernel for want of memory at
5,025 s, with three other top sessions beside it. Its mutants check had
failed first::

    ERROR mutants      0 of 1 items passed, 5025 s
            error run: with no mutant on, run test=ahb,seed=12 of tmu_tb does not pass on the RTL as Yosys reads it: BENCH FAIL test ahb: 1 errors, first: read of fabric register 28 took 1 wait states

The 1.1 bench's AHB test reads CONTROL right after a fabric reset, and there
the fixed slave gives one wait state, as the interface says. The 1.1 bench
now allows it in that cycle alone, and its bench and mutants targets passed
before the third run.

The third run (22:06 to 23:36 at `-j 6`, commit 95026ed) is SIGNOFF PASS with
30 checks: setup +25.4 ps at SS (+26.6 ps before the fix), hold +12.2 ps at FF,
112,009 placed cells (110,768 before), 96.79% of the ECO top's cells kept,
45.64 mW in the top's standard cells. The own checks of the 1.1 build passed:
reset from X, scan shift of 21,730 flops, idle power 4.1% (3.27 of 79.04 mW),
SLVT 7.9%, no banned cell, 96.84% kept by the project's count, flat setup
+19.2 ps and hold +12.3 ps with 46.7 ps of skew, and IR sums of 2.00% and
1.54%. The release bars of `tmu_mirror` were started at 23:40 and had not
ended when this record was written.

`make handoff` then wrote the views of the frozen, ECO and 1.1 builds (103
files, 3.40 GB), and `runs/release-1.1-layout.txt` takes the rebuilt 1.1
layout's checksums from that manifest.
