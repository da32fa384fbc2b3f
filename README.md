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

The figures come from the runs in the last column, made on the layouts rebuilt
with the AHB fix: the 1.0 builds at commit 55563be and the 1.1 build at commit
95026ed (whose design, flow and bench made its layout and run). Release 1.2 is
not in the table; see Releases.

| target | specification | 1.0 (ECO build, released) | 1.0 frozen build | 1.1 | run |
| --- | --- | --- | --- | --- | --- |
| sign-off, bank | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 28 checks | 1.0's ECO bank, unchanged | reset-signoff-1 (55563be) |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 30 checks | reset-signoff-1 (55563be; 1.1: 95026ed) |
| release bars, bank | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 29 checks | unchanged bank | release-1 (7b20920, record of 53bdca0); the banks are byte for byte those runs' |
| release bars, top | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 31 checks | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 31 checks | release-4 (record of 03f5b3d); 1.1: release-5 (afad593, record of reset-signoff-1) |
| core clock, bank | 1.0 ns at SS, no negative slack | setup +23.2 ps (SS), hold +12.3 ps (FF) | setup +27.2 ps, hold +12.1 ps | unchanged bank | reset-signoff-1 |
| core clock, top | 1.0 ns at SS, no negative slack | setup +16.5 ps (SS), hold +12.3 ps (FF) | setup +16.5 ps, hold +11.8 ps | setup +25.4 ps (SS), hold +12.2 ps (FF) | reset-signoff-1 |
| flat timing, both levels | no negative slack, every corner and mode | setup +14.7 ps (SS func), hold +12.3 ps (FF), every corner and mode passes | setup +16.4 ps, hold +11.8 ps | setup +19.2 ps (SS func), hold +12.3 ps (FF), every corner and mode passes (own check) | reset-checks-1 |
| core skew, insertion delay | 100 ps, 595 ps, flat | flat at SS: 46.4 ps skew, 275.4 to 351.8 ps insertion | 45.6 ps, 269.6 to 344.7 ps | top only: 37.5 ps skew, 321 ps latency, clock slew 31.6 ps at TT (limit 60); flat at SS: 46.7 ps skew, 275.5 to 352.3 ps insertion | reset-checks-1 |
| clock inside the bank | about 250 ps of the 595 ps insertion | 133 ps latency, 18.9 ps skew at SS | 130 ps, 18.8 ps | unchanged bank | reset-signoff-1 |
| static IR drop | 3% a rail: bank 1%, top 2% | VDD: bank 0.65%, top 1.35%, sum 1.99%; VSS: 0.43%, 1.11%, sum 1.54% (bumps as in the specification, "Power grid") | VDD: 0.63%, 1.34%, sum 1.98%; VSS: 0.42%, 1.09%, sum 1.52% | top VDD 1.35%, VSS 1.11%; with the released bank's 0.65% and 0.43%, sums 2.00% and 1.54% (own check) | reset-checks-1 |
| idle power | at most 15% of full load | whole unit 4.1% (3.26 of 78.70 mW of standard-cell power; top's cells 7.0%, bank 0.2%) | 4.1% (3.22 of 77.83 mW) | whole unit 4.1% (3.27 of 79.04 mW; the top's cells 7.0%) (own check) | reset-checks-1 |
| top's standard-cell power | 1.2: at most 44.8 mW, full-load window | not a target: 45.29 mW | not a target: 44.73 mW | 45.64 mW (174.8 mW with the banks and memories) | reset-signoff-1 |
| bilinear rate | 1 quad a cycle | 1024 cycles for 1024 quads | same bench | 1024 cycles | reset-signoff-1, bench |
| trilinear rate | 1 quad in 2 cycles | 1023 cycles for 512 quads (ideal 1023) | same bench | 1023 cycles | reset-signoff-1, bench |
| anisotropic rate | 2N cycles for N:1 | 1017 cycles for 128 quads at 4:1 (ideal 1017) | same bench | 1017 cycles | reset-signoff-1, bench |
| five textures in turn | 1 quad a cycle | 1024 cycles for 1024 quads | same bench | 1024 cycles; mirror workload 1024 cycles for 1024 quads | reset-signoff-1, bench |
| texels weighted a bank a cycle | 2 to 4 | 4 | 4 | 4 | reset-signoff-1, bench |
| hit latency | at most 10 cycles | 10 by the pipeline's registers, held by assertions in every bench run while the result side does not hold the accumulator; no bench prints the figure | same RTL | FIGURE hit_latency_cycles 10 | specification, "Hit latency"; bench-3 (d26ff75) |
| bank starting utilization | 54% | same outline | 54% by the outline script | unchanged | place-1 (5e1f96d) |
| channels between partitions | at most 12 um | same floorplan | 11.88 um | unchanged | reset-checks-1 |
| SLVT share | at most 28% at every level | 6.0% (bank, routed), 7.7% (top, routed) | 6.0%, 7.7% | top 7.9% (own check) | reset-checks-1 |
| cells the kit update bans | none after the ECO | 0 at both levels, against the 57 cells of the generated list | 0 at both levels, as synthesis bars them from the first synthesis on | 0 in layout (own check) | reset-checks-1 |
| kept instances | at least 85% of each partition's | bank 99.97% (4 resized, 1 added of 16,294), top 99.76% (70 resized, 190 added of 109,265) |  | top 96.79% against 95% (sign-off goal; own check 96.84%: 438 resized, 252 moved, 149 removed, 2,710 added of 109,455) | reset-checks-1 |
| bank cells | about 15,000 (30,000 allowed) | 16,292 placed | 14,804 in synthesis, 16,291 placed | unchanged | reset-signoff-1 |
| top cells | about 77,000 (154,000 allowed) | 109,448 placed | 77,873 in synthesis, 109,258 placed | 79,374 in synthesis, 112,009 placed | reset-signoff-1 |
| whole unit in synthesis | about 137,000 | same netlists | 137,089 (the top 77,873 and four banks of 14,804) | not counted | reset-signoff-1 |
| coverage of the RTL | 90% of lines and branches | same RTL | 98.6% of lines, 97.6% of branches (top bench) | 98.8% of lines, 98.0% of branches | reset-signoff-1 |
| mutants | 26 of 30, 14 of 20 in control | same RTL | 26 of 30 and 18 of 20 (top), 30 of 30 and 19 of 20 (bank) | 26 of 30, 18 of 20 in control, the 1.0 survivors | reset-signoff-1 |
| scan | full scan, every chain shifts | same chains | one chain of 21,641 flops through the top and the four banks, and the bank's 1,726, shift | one chain of 21,730 flops shifts (own check) | reset-checks-1 |
| outline | at most 5,330 um2 (bank) and 45,960 um2 (top) | unchanged | bank 60.912 x 87.48 um (5,328.6 um2), top 214.38 um square (45,958.8 um2) | unchanged, 214.38 um square | reset-signoff-1 |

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
    make handoff    the hand-off views of the frozen, ECO and 1.1 builds, with a manifest
    make signoff    releases 1.0 and 1.1 from a clean checkout, with their sign-off runs
    make release    the release bars of 1.0 and 1.1 against the record

`make signoff` runs outside CI. It builds both levels to GDS, the kit update,
the ECO of both levels and release 1.1's ECO, with the whole sign-off runs of
1.0 and 1.1, then their own checks (listed in `doc/integration.rst`, without
their fault targets) and the hand-off views. At most two sign-off runs of the
top go at once. Release 1.2's recovery, sign-off and own checks are `make
recovery-eco`, `make signoff-recovery` and `make own-checks-recovery`. From a
clean checkout of the fixed design it took 5 h 21 min 52 s with other runs beside it
on the machine, and rebuilt every layout with the checksums and every figure
of the runs that released 1.0 and 1.1 (run signoff-8). `build/` holds every
result and is never committed.

| run | what ran | time |
| --- | --- | --- |
| signoff-6 | `make signoff`, releases 1.0 and 1.1 | 4 h 50 min 15 s |
| signoff-7 | `make signoff`, the same design and flow again | 5 h 4 min 32 s |
| reset-signoff-1 | layouts of all levels from synthesis, `make -j 3 recovery-eco` | 24 min |
| reset-signoff-1 | whole sign-off run of a top at `-j 5`, three at once | about 62 min |
| release-4 | release bars of both 1.0 tops at `-j 4`, side by side | 83 min |
| release-5 | release bars of the 1.1 top at `-j 6`, beside 1.1's whole run of signoff-8 | 83 min |
| signoff-8 | `make signoff`, the fixed design, other runs beside it (see its record) | 5 h 21 min 52 s |

## Releases

**Release 1.0 is commit d6cdf80.** It is the ECO build on the kit update, with
the frozen build beside it, both built from synthesis with the AHB slave that
takes a transfer in the first `hclk` cycle after `hresetn` rises. Its four
configurations are SIGNOFF PASS in their whole runs (run reset-signoff-1), and
its tops under the release bars (run release-4). The banks are byte for byte
the ones whose release bars passed in run release-1, with their records
unchanged.

**Release 1.1 is commit 24f5ada.** It is the 1.1 patch on the rebuilt ECO top,
with the released ECO bank, and its AHB slave takes a transfer in the first
`hclk` cycle after `hresetn` rises. Its top is SIGNOFF PASS in its whole run
(run reset-signoff-1, 30 checks) and under the release bars (run release-5,
31 checks). Commit 8d10cbe, the earlier release 1.1, loses such a transfer and
is withdrawn.

**Release 1.2, power recovery of the top, is not released.** On the rebuilt 1.1
top the recovery removes 4,242 hold buffers and sizes 22,293 cells, and leaves
108,550 placed cells against its goal of 108,000 (run recovery-eco-2). Its
top's standard cells take 44.56 mW against the goal of 44.8 mW, by a sign-off
run of the power check alone. Its whole sign-off run was not made.

The configurations, hand-off and targets of each release are in the Releases
section of `doc/integration.rst`, and the builds in order in `runs/history.rst`.

## Open items

Nothing is in the pending list of any configuration.

- Release 1.2 misses its cell goal on the rebuilt top (108,550 placed cells
  against 108,000; run recovery-eco-2). Its whole sign-off run and own checks
  were not made. On the recovery's own timer its worst setup at SS is 17.7 ps,
  under the plan's 20 ps floor for changed paths.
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
- Global routing of the rebuilt frozen top ends 106 gcell edges over their
  adjusted capacity, all with free tracks, and detailed routing leaves no
  violation.
- Timing, power and IR drop through the memories are estimates, because the
  kit has only typical memory views.
- The extraction rules are the same at every corner and the kit update raises
  them alike, so a level's three SPEF files carry equal parasitics in both
  builds (byte for byte in the hand-off, whose copies carry no date).
- The 1.1 patch is found by simulation on 12,288 patterns, so it can miss a
  rare function. Sign-off's equivalence is the proof, and it named five such
  registers, now in `eco/mirror_force.txt`. The reset of the core's copy of
  MIRROR_ENABLE is not visible at the ports, so it has no fault test.
- The 1.0 bench keeps its rule that a fabric register answers with no wait
  state, which no 1.0 test breaks, while the 1.1 bench allows one wait state
  in the first `hclk` cycle after a fabric reset, as the interface says.
- 1,138 of the top's 46,047 compare points of sign-off's register check
  (1,152 of 46,314 in 1.1), in the accumulators and the converter, and 320 of
  the bank's 5,669 rest on 20,000 random cycles rather than a proof.
- Release 1.2's fault targets (`make recovery-faults`) were not run on the
  rebuilt builds; those of 1.0 and 1.1 fail as they must there (run
  reset-faults-1).

## Documents

- `doc/plan.rst`: the specification, with the arithmetic bit for bit, the floorplan and the clocking.
- `doc/interface.rst`: ports, registers, resets and the outcome where requests meet.
- `doc/protocol.rst`: the miss, replay and fill protocol and its models.
- `doc/integration.rst`: what a chip integration team needs, and the releases.
- `doc/design_review.rst`: the review table and what covers each row.
- `runs/README.rst`: the run table, with a record of each run that decided something.
- `runs/history.rst`: the RTL freeze and the clean-checkout builds.
