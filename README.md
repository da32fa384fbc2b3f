# TMU: texture filtering and address unit

The TMU filters texels for one shader core of a discrete GPU. It takes one quad
request a cycle (four FP32 coordinate pairs and a descriptor index), finds the
quad's footprint, level of detail and anisotropy, expands it into bilinear,
trilinear or anisotropic taps with 9-bit weights, fetches them from a
four-bank texel cache with BC1, BC3, BC4, BC5 and RGBA8 decode, and returns four
RGBA FP16 colors. Misses go out on a 40-bit request port and are filled over a
128-bit credit port, and an AHB-Lite port carries the configuration.

It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as a top level, `tmu`,
and a bank partition, `tmu_bank`, hardened once and placed four times. Two
builds are delivered: the frozen build on the current kit, and the ECO build,
the same layouts moved onto the kit update by an ECO. **Release 1.0** is the
ECO build, with the frozen build beside it. **Release 1.1 is commit
8d10cbe**: mirrored repeat by a functional ECO on the released top, SIGNOFF
PASS in its whole run with `--record` in the same clean-checkout `make
signoff` as the four 1.0 configurations (run signoff-6) and under `--release`
(run release-2); see "Release 1.1". Both 1.0 builds are signed off at both
levels: the four whole sign-off runs are SIGNOFF PASS in both modes at every
corner (run signoff-4), and the release bars are SIGNOFF PASS on all four (run
release-1). The ECO kept 99.97% of the bank's instances and 99.81% of the
top's, with no banned cell at either level.

![The routed top level: four banks around the spine](runs/tmu_routed.png)

## Targets and measured results

Each figure names the run (see `runs/README.rst`) and the commit it was made
at. Run signoff-4 is `make signoff` on a clean checkout of commit 7b20920
with `build/` empty: both levels from synthesis to GDS, their whole sign-off
runs, the kit update, the ECO of both levels and its sign-off runs, the
project's own checks of both builds and the hand-off views. Run release-1 is
the release bars (`signoff run --release`) on the same clone and build, with
the record of commit 53bdca0. The released figures are those of the ECO
build; figures of the ECO build rest on the kit update's extraction rules.

| target | specification | released: ECO build | frozen build (pre-ECO) | release 1.1 (run signoff-6, commit 0177924, unless named) | run |
| --- | --- | --- | --- | --- | --- |
| sign-off, bank | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 28 checks | released ECO bank, unchanged | signoff-4 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 30 checks | signoff-4 |
| release bars, bank | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 29 checks | unchanged bank | release-1 |
| release bars, top | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 31 checks | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 31 checks (release-2, commit 77b0473) | release-1 |
| core clock, bank | 1.0 ns at SS, no negative slack | setup +23.2 ps (SS), hold +12.3 ps (FF) | setup +27.2 ps, hold +12.1 ps | unchanged bank | signoff-4 |
| core clock, top | 1.0 ns at SS, no negative slack | setup +18.0 ps (SS), hold +11.8 ps (FF) | setup +21.9 ps, hold +11.7 ps | setup +26.6 ps (SS), hold +11.8 ps (FF) | signoff-4 |
| flat timing, both levels | no negative slack, every corner and mode | setup +17.8 ps (SS func), hold +11.8 ps (FF), every corner and mode passes | setup +21.7 ps, hold +11.7 ps | setup +19.2 ps (SS func, inside a bank; the top's own paths +26.1), hold +11.8 ps (FF), every corner and mode passes (own check) | signoff-4 |
| core skew, insertion delay | 100 ps, 595 ps, flat | flat at SS: 37.8 ps skew, 291.9 to 359.7 ps insertion | 36.9 ps, 286.5 to 353.0 ps | top only: 37.4 ps skew, 331 ps latency, clock slew 35.6 ps at TT (limit 60); flat at SS: 38.6 ps skew, 291.9 to 360.5 ps insertion | signoff-4 |
| clock inside the bank | about 250 ps of the 595 ps insertion | 133 ps latency, 18.9 ps skew at SS | 130 ps, 18.8 ps | unchanged bank | signoff-4 |
| static IR drop | 3% a rail: bank 1%, top 2% | VDD: bank 0.65%, top 1.22%, sum 1.87%; VSS: 0.43%, 0.96%, sum 1.39% (bumps as in the plan's "Power grid") | VDD: 0.63%, 1.21%, sum 1.84%; VSS: 0.42%, 0.96%, sum 1.38% | top VDD 1.22%, VSS 0.96%; with the released bank's 0.65% and 0.43%: sums 1.87% and 1.39% (own check) | signoff-4 |
| idle power | at most 15% of full load | whole unit 4.2% (3.33 of 78.92 mW of standard-cell power; top's cells 7.2%, bank 0.2%) | 4.2% (3.29 of 78.05 mW) | whole unit 4.2% (3.34 of 79.24 mW; the top's cells 3.27 of 45.83 mW) (own check) | signoff-4 |
| bilinear rate | 1 quad a cycle | 1024 cycles for 1024 quads | same bench | 1024 cycles | signoff-4 (bench) |
| trilinear rate | 1 quad in 2 cycles | 1023 cycles for 512 quads (ideal 1023) | same bench | 1023 cycles | signoff-4 (bench) |
| anisotropic rate | 2N cycles for N:1 | 1017 cycles for 128 quads at 4:1 (ideal 1017) | same bench | 1017 cycles | signoff-4 (bench) |
| five textures in turn | 1 quad a cycle | 1024 cycles for 1024 quads | same bench | 1024 cycles; mirror workload 1024 cycles for 1024 quads | signoff-4 (bench) |
| texels weighted a bank a cycle | 2 to 4 | 4 | 4 | 4 | signoff-4 (bench) |
| hit latency | at most 10 cycles | 10 by the pipeline's registers, held by assertions in every bench run while the result side does not hold the accumulator; no bench prints the figure (see "Open items") | same RTL | FIGURE hit_latency_cycles 10 | plan, "Hit latency"; bench-3 |
| bank starting utilization | 54% | same outline | 54% by the outline script | unchanged | place-1 |
| channels between partitions | at most 12 um | same floorplan | 11.88 um | unchanged | place-4, signoff-4 |
| SLVT share | at most 28% at every level | 6.0% (bank, routed), 9.6% (top, routed) | 6.0%, 9.6% | top 9.8% (own check, mirror-eco-2) | signoff-4 |
| cells the kit update bans | none after the ECO | 0 at both levels, against the 57 cells of the generated list | 0 at both levels: synthesis bars them from the first synthesis on | 0 in synthesis and layout | signoff-4 |
| kept instances | at least 85% of each partition's | bank 99.97% (4 resized, 1 added of 16,294), top 99.81% (38 resized, 166 added of 108,088) | | top 96.84% against 95% (sign-off goal; own check 96.89%: 451 resized, 235 moved, 120 removed, 2,641 added of 108,254) | signoff-4 |
| bank cells | about 15,000 (30,000 allowed) | 16,292 placed | 14,804 in synthesis, 16,291 placed | unchanged | signoff-4 |
| top cells | about 77,000 (154,000 allowed) | 108,247 placed | 78,077 in synthesis, 108,081 placed | 110,768 placed; 79,338 in synthesis (sign-off's count) | signoff-4 |
| whole unit in synthesis | about 137,000 | same netlists | 137,293: the top 78,077 and four banks of 14,804 | not counted | signoff-4 |
| coverage of the RTL | 90% of lines and branches | same RTL | 98.6% of lines, 97.6% of branches (top bench) | 98.8% of lines, 98.0% of branches | signoff-4 |
| mutants | 26 of 30, 14 of 20 in control | same RTL | 26 of 30 and 18 of 20 (top), 30 of 30 and 19 of 20 (bank) | 26 of 30, 18 of 20 in control; the survivors are the 1.0 ones, none in the mirror logic | signoff-4 |
| scan | full scan, every chain shifts | same chains | one chain of 21,639 flops through the top and the four banks, and the bank's 1,726, shift | one chain of 21,728 flops shifts (own check) | signoff-4 |
| outline | at most 5,330 um2 (bank) and 45,960 um2 (top) | unchanged | bank 60.912 x 87.48 um (5,328.6 um2), top 214.38 um square (45,958.8 um2) | unchanged: 214.38 um square | signoff-4 |

## Layout

Four banks stand in a 2x2 arrangement around a central spine that holds the
top logic and its memories. Shader pins are on the north edge, memory and
test pins on the south edge, and AHB pins on the east edge. Banks route on M1
to M6 and the top on M1 to M7, with M8 and M9 carrying the power mesh. The
sizes and their derivation are in the plan's "Floorplan" section.

![The routed bank partition](runs/tmu_bank_routed.png)

## Documents

- `doc/plan.rst`: the specification, with the arithmetic bit for bit, the
  floorplan and the clocking.
- `doc/interface.rst`: ports, registers, resets and the outcome where requests
  meet.
- `doc/protocol.rst`: the miss, replay and fill protocol and its models.
- `doc/design_review.rst`: the review table and what covers each row.
- `runs/`: the run table and a record of each run that decided something.

## Building and testing

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD and its
flow scripts in `$FLOW_HOME`, Verilator, Python 3.11, and the machine's
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is
signed off.

The test command, which CI runs, is:

    make -j 4 ci

It runs the reference model's self-checks, the testbench with its mutants
and coverage through sign-off at both levels, the bank's synthesis and placement, the
equivalence of the placed bank netlist with its RTL, the early sign-off
checks of both levels and the floorplan check. Other targets:

    make bench      testbench at both levels through sign-off
    make synth      synthesis of both levels
    make place      both levels through detailed placement, pictures and checks
    make model      the protocol models (needs the Debian package rumur)
    make cases      writes the testbench's input cases again

    make signoff    everything from a clean checkout: both levels to GDS and
                    their whole sign-off runs, the kit update, the ECO of both
                    levels and its sign-off runs, release 1.1's ECO and its
                    sign-off run, the project's own checks of the three builds
                    and the hand-off views
    make release    the release bars on the five sign-off configurations,
                    against the figures that make signoff recorded
    make kit        the kit update, written into build/kit from the installed kit
    make eco        the ECO of both levels onto the kit update
    make handoff    the hand-off views of the three builds, with a manifest

The project's own checks are reset from X, scan shift, idle power of the
whole unit, SLVT share, utilization and channels, flat timing across both
levels and IR drop against each level's share; on the ECO build also the
kept instances and the banned cells. `make signoff` runs outside CI. On a
clean checkout with `build/` empty it took 2 hours 59 minutes 41 seconds on
15 cores and ended with every sign-off run SIGNOFF PASS and every own check
passed (run signoff-4). Most of the time goes to the two tops' sign-off runs
(their DRC alone about 90 minutes each); the frozen and ECO chains run side by
side. `make release` then takes about 2 hours 15 minutes more (run release-1).
Those figures are of release 1.0 alone. With release 1.1 added, a
clean-checkout run (signoff-5, commit a44533c) took 4 hours 2 minutes and did
not complete: with three tops' sign-off runs at once and a fourth started by
hand beside them, the kernel ended the ECO top's run for want of memory.
Since commit 24e30d1, 1.1's sign-off run waits for the frozen top's. With
it, `make signoff` on a clean checkout of commit 0177924 with `build/` empty
took 4 hours 50 minutes 15 seconds and ended with all five sign-off runs
SIGNOFF PASS, every own check passed and the hand-off of the three builds
written (run signoff-6); release 1.1's sign-off run, which waits for the
frozen top's, took 2 hours 10 minutes of it. Every figure of its reports but
the simulator's run time equals the README's (runs signoff-4 and signoff-5).
A second clean-checkout run of the same design and flow (signoff-7, commit
a95d3e3) took 5 hours 4 minutes 32 seconds with the same results. The
release bars of 1.1 took 73 minutes at `-j 8` (run release-2). The fault targets of the own checks
(for 1.1, `make mirror-faults`) are not part of it.

`build/` holds every result and is never committed.

## RTL freeze

The RTL is frozen at commit 21688e7 (the files named in `design.json` and
`designs/tmu_bank.json`), with the outline above. A later RTL change needs a
reason from a report, a review or a failing test. Two changes followed, both
at the top level. The hit-latency assertion in the core waits for a known
reset, because the reset-from-X simulation failed on it (run sims-3). The
idle-power miss of run top-signoff-1 brought a clock gate at the root of the
front end's and the core's clock, with its control and assertions (commit
e2081cf, run idle-1). Valid enables on the top's pipeline registers were tried
as well and left out: they made the top too large for its frozen outline, and
the coarse gate alone meets the target. The bank's RTL is unchanged since the
freeze. The ECO changes no RTL.

## Release

**Release 1.0 is commit 53bdca0.** It is the ECO build on the kit update, with
the frozen build on the current kit beside it, both made by `make signoff`
from that commit's files. The release runs (run release-1) ran on a clean
clone of commit 7b20920 with the record that commit 53bdca0 adds; the two
commits differ only in that record and in the make target that starts the
release runs side by side, so the released design, constraints and flow are
those of both.

| configuration | whole run, `--record` (signoff-4) | release bars, `--release` (release-1) |
| --- | --- | --- |
| `tmu_bank` (frozen) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `tmu` (frozen) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `tmu_bank_eco` (released) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `tmu_eco` (released) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

The release bars add the record check: each run's main figures lie within 2%
of the committed record (a slack within 2% of the period). Nothing was open
in any configuration: the pending list is empty.

Released figures (ECO build, run signoff-4): setup +23.2 ps in the bank and
+18.0 ps at the top at SS, hold +12.3 and +11.8 ps at FF, flat +17.8 and
+11.8 ps; IR drop 1.87% (VDD) and 1.39% (VSS) of the 3% a rail; 174.7 mW at
full load and 4.2% of the standard cells' load power at idle; no banned cell;
99.97% of the bank's and 99.81% of the top's instances kept. The frozen
figures are beside them in the targets table.

The hand-off views of the 1.0 builds are written by `make handoff` into
`build/handoff/`: both levels' routed databases, GDS, DEF and scan netlists,
the bank's LEF and Liberty for each corner, SPEF for each corner, the SDC of
each mode and corner, and the power and IR reports. `runs/handoff-manifest.txt`
lists each file with its size and checksum: 84 of the two 1.0 builds and 19
of release 1.1, 103 in all (run signoff-6). The copies carry no date, so that
a rebuild of the same commit gives the same manifest; its header names the
files whose dates are fixed and says that none still differs by design. A
second clean-checkout build (run signoff-7) wrote the same manifest, all 103
checksums equal.
`doc/integration.rst` gives what a chip integration team needs.

## Release 1.1

Release 1.1 adds mirrored repeat as a third wrap mode: the register CONTROL at
0x28 (MIRROR_ENABLE, taken into the core at LOAD) and descriptor bits 53 and
54, as the plan's section "Release 1.1: mirrored repeat" and the interface's
register table give them. It is made as a functional ECO on the released top
of the kit update, with the released ECO bank unchanged. Its whole sign-off
run with `--record` is **SIGNOFF PASS**, 30 checks, in both modes at every
corner (configuration `tmu_mirror`), in the same clean-checkout `make signoff`
in which the four 1.0 configurations are SIGNOFF PASS (run signoff-6, commit
0177924). Its release bars are **SIGNOFF PASS**, 31 checks, against the same
record (run release-2, commit 77b0473, whose design, flow and layout are
those of 0177924).

**Release 1.1 is commit 8d10cbe.** It adds to 0177924 only the records of run
signoff-6 and the hand-off manifest of the three builds, so the released
design, constraints and flow are those signed off in runs signoff-6 and
release-2. The bank of 1.1 is the released ECO bank of 1.0.

| configuration | whole run, `--record` (signoff-6) | release bars, `--release` |
| --- | --- | --- |
| `tmu_bank` (frozen) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (release-1) |
| `tmu` (frozen) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (release-1) |
| `tmu_bank_eco` (1.0, 1.1's bank) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (release-1) |
| `tmu_eco` (1.0) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (release-1) |
| `tmu_mirror` (1.1) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (release-2) |

`make release` was not run as one command after run signoff-6; the release
bars of each configuration passed in runs release-1 and release-2 against the
record that run signoff-6 left unchanged.

A second `make signoff` from a clean checkout (run signoff-7, commit a95d3e3,
which differs from 0177924 only in documents and records) rebuilt all three
builds in 5 hours 4 minutes 32 seconds, exit status 0: the five runs are
SIGNOFF PASS with every figure as in run signoff-6, the routed databases and
DEF files have the same checksums, every own check gave the same lines, and
the hand-off manifest it wrote is byte for byte the committed one, all 103
checksums the same.

- `eco/mirror.patch` holds every change to the 1.0 RTL, model, testbench,
  case generator and cases. `make mirror-src` applies it to a copy in
  `build/mirror/src`, whose design file `signoff/tmu_mirror.toml` reads. The
  1.0 files stay as released and `signoff lock` passes.
- `make mirror-synth` synthesizes the patched top with the 1.0 top's script,
  with the kit update's banned cells barred. `make mirror-eco` finds the
  patch by simulating the released top's netlist and the patched synthesis
  side by side (`scripts/netlist_diff.py`), lays it into the released top
  (`eco/mirror_patch.tcl`: new cells near their fan-in, new flops on the
  nearest leaf of their gated clock tree and in the scan chain), and repairs
  and routes the touched nets in the kit update's rounds. The records are
  `runs/mirror-eco-1.rst` and `runs/mirror-eco-2.rst` (the layout signed
  off), and `runs/tmu_mirror_eco.png` marks the added, resized and moved
  cells.
- `make signoff-mirror` runs the whole sign-off of `tmu_mirror`, and
  `make own-checks-mirror` the own checks of the 1.1 build (reset from X on
  the patched RTL and netlists, scan shift, idle power, SLVT, banned cells,
  kept cells, flat timing and IR shares). `make signoff` and `make release`
  include them.

Figures of 1.1 (runs signoff-5 and signoff-6, the same in both): setup +26.6 ps at SS and hold
+11.8 ps at FF at the top, in both modes at every corner; clock slew 35.6 ps
at TT (limit 60), skew 37.4 ps, latency 331 ps; IR drop 1.22% (VDD) and 0.96%
(VSS) at the top; 175.0 mW at full load; 96.84% of the top's instances keep
their master and place (goal 95%); 2,641 cells added, 451 resized, 291 moved
and 120 removed by sign-off's count, which counts the 56 cells both resized
and moved in both terms; no banned cell; coverage 98.8% of lines
and 98.0% of branches; mutants 26 of 30 and 18 of 20 in control, the same
survivors as in 1.0 and none in the mirror logic; bench: bilinear 1024
cycles for 1024 quads, mirror workload 1024 cycles for 1024 quads,
`FIGURE hit_latency_cycles 10`. The own checks on the 1.1 build
passed in the same runs: reset from X on the patched RTL, its synthesis and the
ECO'd netlist; scan shift through 21,728 flops; SLVT 9.8%; no banned cell;
96.89% kept by the project's count; idle power 4.2% of full load; flat timing
of the top with the released bank at every corner and mode (setup +19.2 ps,
hold +11.8 ps, skew 38.6 ps, insertion at most 360.5 ps); IR sums 1.87% (VDD)
and 1.39% (VSS). Each of these checks failed on its bad input in
`make mirror-faults` on the build of run signoff-6 (run mirror-faults-1). The
records are `runs/signoff-5.rst` and `runs/signoff-6.rst`.

CI (`.ci/run`, `make -j 4 ci`) builds the patched copy and runs the patched
model's self-checks, the lock, design and bench of `tmu_mirror`, and the proof
that the patched synthesis equals the patched RTL. Mutants and coverage of the
patched RTL (`make mutants-mirror`), the equivalence fault
(`make mirror-equivalence-fault`), the ECO, its sign-off and its own checks
run outside CI, in `make signoff`.

Open for 1.1 (nothing is in the pending list):

- `make release` has not been run as one command since release 1.1 joined
  it; the release bars of each configuration passed in runs release-1 and
  release-2 against the record that runs signoff-6 and signoff-7 left
  unchanged. Both clean-checkout builds ran on this one machine.
- Weaknesses: the patch is found by simulation on 12,288 patterns, so it can
  miss a rare function (sign-off's equivalence is the proof, and it named four
  such registers, now in `eco/mirror_force.txt`); the reset of the core's copy
  of MIRROR_ENABLE is not visible at the ports, so it has no fault test.

## Open items

- The hit latency has no printed figure. Sign-off's design rules allow no
  system task in the RTL, and the bench sees only the ports, so the
  `FIGURE hit_latency_cycles` line is not printed. Assertions in the core
  hold the chain of ten registers in every bench run, but the accumulate
  waits longer while the result side holds it (backpressure, or two slow
  totals too close for the converter).
- Six mutants survive at the top (26 of 30 killed, 18 of 20 in control): two
  only hold a clock gate open (power only; an assertion catches one of them,
  but mutant runs leave assertions out); bit 5 of a lane adder, equivalent by
  an exhaustive script of the project though sign-off's own proof did not
  finish; `!rst_n` in a bank gate's enable, unreachable by reasoning, not
  proof; and `mergeable` and `fill_done` in control, with their reasoning in
  run bench-3.
- The DRC deck ran on 97 of the top's 484 windows (sign-off's default draw).
- Global routing of the top ends 504 gcell edges over their adjusted
  capacity, all with free tracks; detailed routing leaves no violation.
- Timing, power and IR drop through the memories are estimates: the kit has
  only typical memory views.
- The kit's extraction rules are the same at every corner, and the kit
  update raises them alike, so each level's three SPEF files carry equal
  parasitics in both builds (in the hand-off, whose copies carry no date, a
  level's three files are byte for byte the same).
