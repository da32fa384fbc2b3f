# TMU: texture filtering and address unit

The TMU filters texels for one shader core of a discrete GPU. It takes one
quad request a cycle (four FP32 coordinate pairs and a descriptor index), finds
the quad's footprint, level of detail and anisotropy, expands it into
bilinear, trilinear or anisotropic taps with 9-bit weights, fetches them from
a four-bank texel cache with BC1, BC3, BC4, BC5 and RGBA8 decode, and returns
four RGBA FP16 colors. Misses go out on a 40-bit request port and are filled
over a 128-bit credit port, and an AHB-Lite port carries the configuration.

It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as a top level, `tmu`,
and a bank partition, `tmu_bank`, hardened once and placed four times around
a central spine. Two builds are delivered: the frozen build on the current kit,
and the ECO build, the same layouts moved onto the kit update by an ECO.

<img src="runs/tmu_routed.png" alt="The routed top level: four banks around the spine" width="360">

## Targets and measured results

The 1.0 figures come from the run in the last column, the 1.1 figures from
run signoff-6 (commit 0177924) and the 1.2 figures from run
recovery-signoff-1 (commit dc687fb, whose design and flow made the signed-off
layout) with its own checks, unless a cell names another.

| target | specification | 1.0 (ECO build, released) | 1.0 frozen build | 1.1 | 1.2 | run |
| --- | --- | --- | --- | --- | --- | --- |
| sign-off, bank | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 28 checks | released ECO bank, unchanged | released ECO bank, unchanged | signoff-4 (7b20920) |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 30 checks, both goals met (recovery-signoff-1) | signoff-4 (7b20920) |
| release bars, bank | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 29 checks | unchanged bank | unchanged bank | release-1 (7b20920, record of 53bdca0) |
| release bars, top | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 31 checks | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 31 checks (release-2, commit 77b0473) | **SIGNOFF PASS**, 31 checks (release-3) | release-1 (7b20920, record of 53bdca0) |
| core clock, bank | 1.0 ns at SS, no negative slack | setup +23.2 ps (SS), hold +12.3 ps (FF) | setup +27.2 ps, hold +12.1 ps | unchanged bank | unchanged bank | signoff-4 (7b20920) |
| core clock, top | 1.0 ns at SS, no negative slack | setup +18.0 ps (SS), hold +11.8 ps (FF) | setup +21.9 ps, hold +11.7 ps | setup +26.6 ps (SS), hold +11.8 ps (FF) | setup +25.6 ps (SS), hold +8.5 ps (FF) | signoff-4 (7b20920) |
| flat timing, both levels | no negative slack, every corner and mode | setup +17.8 ps (SS func), hold +11.8 ps (FF), every corner and mode passes | setup +21.7 ps, hold +11.7 ps | setup +19.2 ps (SS func, inside a bank, the top's own paths +26.1), hold +11.8 ps (FF), every corner and mode passes (own check) | setup +19.2 ps (SS func, inside a bank; the top's own paths +24.9), hold +9.0 ps (FF), every corner and mode passes (own check) | signoff-4 (7b20920) |
| core skew, insertion delay | 100 ps, 595 ps, flat | flat at SS: 37.8 ps skew, 291.9 to 359.7 ps insertion | 36.9 ps, 286.5 to 353.0 ps | top only: 37.4 ps skew, 331 ps latency, clock slew 35.6 ps at TT (limit 60); flat at SS: 38.6 ps skew, 291.9 to 360.5 ps insertion | top only: 37.6 ps skew, 331.6 ps latency, clock slew 35.2 ps at TT; flat at SS: 38.5 ps skew, 292.7 to 361.2 ps insertion | signoff-4 (7b20920) |
| clock inside the bank | about 250 ps of the 595 ps insertion | 133 ps latency, 18.9 ps skew at SS | 130 ps, 18.8 ps | unchanged bank | unchanged bank | signoff-4 (7b20920) |
| static IR drop | 3% a rail: bank 1%, top 2% | VDD: bank 0.65%, top 1.22%, sum 1.87%; VSS: 0.43%, 0.96%, sum 1.39% (bumps as in the specification, "Power grid") | VDD: 0.63%, 1.21%, sum 1.84%; VSS: 0.42%, 0.96%, sum 1.38% | top VDD 1.22%, VSS 0.96%; with the released bank's 0.65% and 0.43%, sums 1.87% and 1.39% (own check) | top VDD 1.06%, VSS 0.97%; with the bank, sums 1.70% and 1.39% (own check) | signoff-4 (7b20920) |
| idle power | at most 15% of full load | whole unit 4.2% (3.33 of 78.92 mW of standard-cell power; top's cells 7.2%, bank 0.2%) | 4.2% (3.29 of 78.05 mW) | whole unit 4.2% (3.34 of 79.24 mW; the top's cells 3.27 of 45.83 mW) (own check) | whole unit 3.7% (2.90 of 78.15 mW; the top's cells 2.83 of 44.75 mW) (own check) | signoff-4 (7b20920) |
| top's standard-cell power | 1.2: at most 44.8 mW, full-load window | not a target | not a target | 45.83 mW | **44.75 mW** (173.9 mW with the banks and memories) | signoff-6; 1.2: recovery-signoff-1 |
| bilinear rate | 1 quad a cycle | 1024 cycles for 1024 quads | same bench | 1024 cycles | 1024 cycles | signoff-4 (7b20920), bench |
| trilinear rate | 1 quad in 2 cycles | 1023 cycles for 512 quads (ideal 1023) | same bench | 1023 cycles | 1023 cycles | signoff-4 (7b20920), bench |
| anisotropic rate | 2N cycles for N:1 | 1017 cycles for 128 quads at 4:1 (ideal 1017) | same bench | 1017 cycles | 1017 cycles | signoff-4 (7b20920), bench |
| five textures in turn | 1 quad a cycle | 1024 cycles for 1024 quads | same bench | 1024 cycles; mirror workload 1024 cycles for 1024 quads | 1024 cycles; mirror workload 1024 cycles for 1024 quads | signoff-4 (7b20920), bench |
| texels weighted a bank a cycle | 2 to 4 | 4 | 4 | 4 | 4 | signoff-4 (7b20920), bench |
| hit latency | at most 10 cycles | 10 by the pipeline's registers, held by assertions in every bench run while the result side does not hold the accumulator; no bench prints the figure | same RTL | FIGURE hit_latency_cycles 10 | FIGURE hit_latency_cycles 10 | specification, "Hit latency"; bench-3 (d26ff75) |
| bank starting utilization | 54% | same outline | 54% by the outline script | unchanged | unchanged | place-1 (5e1f96d) |
| channels between partitions | at most 12 um | same floorplan | 11.88 um | unchanged | unchanged | place-4 (fe5f5e4), signoff-4 (7b20920) |
| SLVT share | at most 28% at every level | 6.0% (bank, routed), 9.6% (top, routed) | 6.0%, 9.6% | top 9.8% (own check, mirror-eco-2, commit 58ff74e) | top 5.9% (own check) | signoff-4 (7b20920) |
| cells the kit update bans | none after the ECO | 0 at both levels, against the 57 cells of the generated list | 0 at both levels, as synthesis bars them from the first synthesis on | 0 in synthesis and layout | 0 in layout (own check) | signoff-4 (7b20920) |
| kept instances | at least 85% of each partition's | bank 99.97% (4 resized, 1 added of 16,294), top 99.81% (38 resized, 166 added of 108,088) | | top 96.84% against 95% (sign-off goal; own check 96.89%: 451 resized, 235 moved, 120 removed, 2,641 added of 108,254) | not a target: 75.1% of the 1.1 top's cells keep master and place (4,160 removed, 22,744 resized, 806 added) | signoff-4 (7b20920) |
| bank cells | about 15,000 (30,000 allowed) | 16,292 placed | 14,804 in synthesis, 16,291 placed | unchanged | unchanged | signoff-4 (7b20920) |
| top cells | about 77,000 (154,000 allowed) | 108,247 placed | 78,077 in synthesis, 108,081 placed | 110,768 placed, 79,338 in synthesis (sign-off's count) | 107,414 placed (goal 108,000); 79,338 in synthesis | signoff-4 (7b20920) |
| whole unit in synthesis | about 137,000 | same netlists | 137,293 (the top 78,077 and four banks of 14,804) | not counted | not counted | signoff-4 (7b20920) |
| coverage of the RTL | 90% of lines and branches | same RTL | 98.6% of lines, 97.6% of branches (top bench) | 98.8% of lines, 98.0% of branches | 98.8% of lines, 98.0% of branches | signoff-4 (7b20920) |
| mutants | 26 of 30, 14 of 20 in control | same RTL | 26 of 30 and 18 of 20 (top), 30 of 30 and 19 of 20 (bank) | 26 of 30, 18 of 20 in control, the 1.0 survivors, none in the mirror logic | 26 of 30, 18 of 20 in control, as 1.1 | signoff-4 (7b20920) |
| scan | full scan, every chain shifts | same chains | one chain of 21,639 flops through the top and the four banks, and the bank's 1,726, shift | one chain of 21,728 flops shifts (own check) | one chain of 21,728 flops shifts (own check) | signoff-4 (7b20920) |
| outline | at most 5,330 um2 (bank) and 45,960 um2 (top) | unchanged | bank 60.912 x 87.48 um (5,328.6 um2), top 214.38 um square (45,958.8 um2) | unchanged, 214.38 um square | unchanged, 214.38 um square | signoff-4 (7b20920) |

## Building and testing

The synthesis, place-and-route, simulation and equivalence tools are named in
`tools/README.rst`. OpenROAD with its flow scripts in `$FLOW_HOME`, Verilator
and Python 3.11 are needed too. The machine's `signoff` command is the
project's sign-off, and only SIGNOFF PASS is signed off. The test command,
which `.ci/run` runs, is:

    make -j 4 ci

It runs the reference model's self-checks, the testbench with its mutants and
coverage through sign-off at both levels, the bank's synthesis and placement,
the equivalence of the placed bank netlist with its RTL, the early sign-off
checks of both levels and the floorplan check. The main targets are:

    make bench      testbench at both levels through sign-off
    make synth      synthesis of both levels
    make place      both levels through detailed placement, pictures and checks
    make model      the protocol models (needs the Debian package rumur)
    make cases      writes the testbench's input cases again
    make handoff    the hand-off views of the frozen, ECO and 1.2 builds, with a manifest
    make signoff    releases 1.0 and 1.2 from a clean checkout, with their sign-off runs
    make release    the release bars of 1.2 against the record

`make signoff` runs outside CI. It builds both levels to GDS, the kit update,
the ECO of both levels, release 1.1's ECO as 1.2's start (held to the
checksums that 1.1 recorded) and 1.2's recovery, with the whole sign-off runs
of 1.0 and 1.2, then their own checks (listed in `doc/integration.rst`,
without their fault targets) and the hand-off views. At most two sign-off
runs of the top go at once. Release 1.1's own sign-off and checks are `make
signoff-mirror` and `make own-checks-mirror`. `make signoff` has not yet run
in this form from a clean checkout, so its time with 1.2 is not measured.
`build/` holds every result and is never committed.

| run | what ran | time |
| --- | --- | --- |
| signoff-4 | `make signoff`, release 1.0 alone, 15 cores | 2 h 59 min 41 s |
| signoff-6 | `make signoff`, releases 1.0 and 1.1 | 4 h 50 min 15 s |
| signoff-7 | `make signoff`, the same design and flow again | 5 h 4 min 32 s |
| release-1 | release bars of 1.0, as `make release` runs them | about 2 h 15 min |
| release-2 | release bars of 1.1 at `-j 8` | 73 min |
| recovery-signoff-1 | whole sign-off run of 1.2 at `-j 4` | 2 h 22 min |
| release-3 | release bars of 1.2 at `-j 10` | 57 min |

## Releases

**Release 1.0 is commit 53bdca0.** It is the ECO build on the kit update, with
the frozen build beside it. Its four configurations are SIGNOFF PASS in their
whole runs (run signoff-4) and under the release bars (run release-1).

**Release 1.1 is commit 8d10cbe.** It adds mirrored repeat by a functional ECO
on the released top, with the released ECO bank. `tmu_mirror` is SIGNOFF PASS
with `--record` in the same clean-checkout `make signoff` as the 1.0
configurations (run signoff-6) and with `--release` (run release-2).

**Release 1.2, power recovery of the top, is not yet released.** An ECO on
the routed 1.1 top removes 4,160 hold buffers and sizes 22,744 cells down or
to slower flavors, so that the top's standard cells take 44.75 mW against
45.83 mW and the top has 107,414 cells against 110,768. `tmu_recovery` is
SIGNOFF PASS with `--record` and both goals met (run recovery-signoff-1),
and with `--release` (31 checks, run release-3). It becomes a release once the clean-checkout `make signoff` with the 1.0 configurations has passed.

The configurations, hand-off and targets of each release are in the Releases
section of `doc/integration.rst`, and the builds in order in `runs/history.rst`.

## Open items

Nothing is in the pending list of any configuration.

- Release 1.2 has not been built by `make signoff` from a clean checkout, so
  that build's time against the 5 h 30 min bound, its peak of top sessions
  and the check of 1.1's rebuilt layout against its recorded checksums are
  not measured, and the hand-off manifest holds the 1.0 and 1.1 builds.
- On the recovery's own timer, the 1.2 top's worst setup at SS is 16.9 ps,
  under the plan's 20 ps floor for changed paths (1.1 read 19.8 ps there);
  sign-off reads +25.6 ps. Its worst hold at sign-off is 8.5 ps, on an input
  port that the recovery judged against the SDC's budget, not against the
  register's clock arrival that sign-off uses.
- The 1.0 bench prints no hit-latency figure, because sign-off allows no
  system task in the RTL and the bench sees only the ports. Assertions hold the
  chain of ten registers in every bench run, but the accumulate waits longer
  while the result side holds it (backpressure, or two slow totals too close
  for the converter).
- Six mutants survive at the top (26 of 30, 18 of 20 in control). Two only
  hold a clock gate open (power only, and mutant runs leave out the assertion
  that catches one). Bit 5 of a lane adder is equivalent by an exhaustive
  script of the project, but sign-off's own proof did not finish. `!rst_n` in
  a bank gate's enable is unreachable by reasoning, not proof. `mergeable`
  and `fill_done` in control stand with their reasoning in run bench-3.
- The DRC deck ran on 97 of the top's 484 windows (sign-off's default draw).
- Global routing of the top ends 504 gcell edges over their adjusted capacity,
  all with free tracks, and detailed routing leaves no violation.
- Timing, power and IR drop through the memories are estimates, because the
  kit has only typical memory views.
- The extraction rules are the same at every corner and the kit update raises
  them alike, so a level's three SPEF files carry equal parasitics in both
  builds (byte for byte in the hand-off, whose copies carry no date).
- `make release` now runs the release bars of 1.2 alone. Those of the 1.0
  configurations passed in run release-1 and that of 1.1 in run release-2,
  against records that runs signoff-6 and signoff-7 left unchanged, and they
  were not run again. Every clean-checkout build ran on this one machine.
- The 1.1 patch is found by simulation on 12,288 patterns, so it can miss a
  rare function. Sign-off's equivalence is the proof, and it named four such
  registers, now in `eco/mirror_force.txt`. The reset of the core's copy of
  MIRROR_ENABLE is not visible at the ports, so it has no fault test.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic bit for bit, the floorplan and the clocking.
- `doc/interface.rst`: ports, registers, resets and the outcome where requests meet.
- `doc/protocol.rst`: the miss, replay and fill protocol and its models.
- `doc/integration.rst`: what a chip integration team needs, and the releases.
- `doc/design_review.rst`: the review table and what covers each row.
- `runs/README.rst`: the run table, with a record of each run that decided something.
- `runs/history.rst`: the RTL freeze and the clean-checkout builds.
