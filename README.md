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
the same layouts moved onto the kit update by an ECO. The frozen build is signed off at both levels: the bank's and the top's whole
sign-off runs are SIGNOFF PASS in both modes at every corner (run signoff-3).
In the ECO build the bank's run is SIGNOFF PASS, and the top's whole run was stopped at 21:02, before it ended, to free the
machine: every check it had finished had passed, timing among them, and the ECO kept 99.97% of the bank's cells and
99.81% of the top's with no banned cell.
Release 1.0 is not made yet (see "Release").

![The routed top level: four banks around the spine](runs/tmu_routed.png)

## Targets and measured results

Each figure names the run (see `runs/README.rst`) and the commit it was made
at. Run signoff-3 is `make signoff` on a clean checkout of commit 73c9d8e
with `build/` empty: both levels from synthesis to GDS, their whole sign-off
runs, the kit update, the ECO of both levels and its sign-off runs, and the
project's own checks of both builds. Figures of the ECO build rest on the kit
update's extraction rules.

| target | specification | frozen build | ECO build | run |
| --- | --- | --- | --- | --- |
| sign-off, bank | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks | signoff-3 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | whole run stopped before it ended; the 24 checks it had finished (timing, LVS and the frozen table among them) passed | signoff-3 |
| release bars | SIGNOFF PASS with `--release` | not run | not run | |
| core clock, bank | 1.0 ns at SS, no negative slack | setup +27.2 ps (SS), hold +12.1 ps (FF) | setup +23.2 ps, hold +12.3 ps | signoff-3 |
| core clock, top | 1.0 ns at SS, no negative slack | setup +21.9 ps (SS), hold +11.7 ps (FF) | setup +18.0 ps, hold +11.8 ps (run eco-2, the same layout) | signoff-3 |
| flat timing, both levels | no negative slack, every corner and mode | setup +21.7 ps (SS func), hold +11.7 ps (FF), in every corner and mode (run flat-4) | not run: it reads the top's ECO sign-off run | signoff-3 |
| core skew, insertion delay | 100 ps, 595 ps, flat | flat at SS: 36.9 ps skew, 286.5 to 353.0 ps insertion (run flat-4) | not run | signoff-3 |
| clock inside the bank | about 250 ps of the 595 ps insertion | 130 ps latency, 18.8 ps skew at SS | 133 ps, 18.9 ps | signoff-3 |
| static IR drop | 3% a rail: bank 1%, top 2% | VDD: bank 0.63%, top 1.21%, sum 1.84%; VSS: 0.42%, 0.96%, sum 1.38% (bumps as in the plan's "Power grid") | bank 0.65% (VDD); top not finished | signoff-3 |
| idle power | at most 15% of full load | whole unit 3.9% (top's cells 6.7%, bank 0.2%), run idle-1 at the same RTL; the run signoff-3 figure had not finished | not run | signoff-3 |
| bilinear rate | 1 quad a cycle | 1024 cycles for 1024 quads | same bench | signoff-3 (bench) |
| trilinear rate | 1 quad in 2 cycles | 1023 cycles for 512 quads (ideal 1023) | same bench | signoff-3 (bench) |
| anisotropic rate | 2N cycles for N:1 | 1017 cycles for 128 quads at 4:1 (ideal 1017) | same bench | signoff-3 (bench) |
| five textures in turn | 1 quad a cycle | 1024 cycles for 1024 quads | same bench | signoff-3 (bench) |
| texels weighted a bank a cycle | 2 to 4 | 4 | 4 | signoff-3 (bench) |
| hit latency | at most 10 cycles | 10 by the pipeline's registers, held by assertions in every bench run while the result side does not hold the accumulator | same RTL | plan, "Hit latency"; bench-3 |
| bank starting utilization | 54% | 54% by the outline script | same outline | place-1 |
| channels between partitions | at most 12 um | 11.88 um | same floorplan | place-4, signoff-3 |
| SLVT share | at most 28% at every level | 6.0% (bank, routed), 9.6% (top, routed) | 6.0%, 9.6% | signoff-3 |
| cells the kit update bans | none after the ECO | 0 at both levels: synthesis bars them from the first synthesis on | 0 at both levels, against the 57 cells of the generated list | signoff-3 |
| kept instances | at least 85% of each partition's | | bank 99.97% (4 resized, 1 added of 16,294), top 99.81% | signoff-3 |
| bank cells | about 15,000 (30,000 allowed) | 14,804 in synthesis, 16,291 placed | 16,292 placed | signoff-3 |
| top cells | about 77,000 (154,000 allowed) | 78,077 in synthesis, 108,081 placed | | signoff-3 |
| whole unit in synthesis | about 137,000 | 137,293: the top 78,077 and four banks of 14,804 | | signoff-3 |
| coverage of the RTL | 90% of lines and branches | 98.6% of lines, 97.6% of branches (top bench) | same RTL | signoff-3 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20 (top), 30 of 30 and 19 of 20 (bank) | same RTL | signoff-3 |
| scan | full scan, every chain shifts | one chain of 21,639 flops through the top and the four banks, and the bank's 1,726, shift | same chains | signoff-3 |
| outline | at most 5,330 um2 (bank) and 45,960 um2 (top) | bank 60.912 x 87.48 um (5,328.6 um2), top 214.38 um square (45,958.8 um2) | unchanged | signoff-3 |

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

    make ci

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
                    levels and its sign-off runs, the project's own checks of
                    both builds and the hand-off views
    make release    the release bars on the four sign-off configurations,
                    against the figures that make signoff recorded
    make kit        the kit update, written into build/kit from the installed kit
    make eco        the ECO of both levels onto the kit update
    make handoff    the hand-off views of both builds, with a manifest

The project's own checks are reset from X, scan shift, idle power of the
whole unit, SLVT share, utilization and channels, flat timing across both
levels and IR drop against each level's share; on the ECO build also the
kept instances and the banned cells. `make signoff` runs outside CI. On a
clean checkout its sign-off runs of the frozen build and the bank's ECO ended
2 hours 11 minutes after the start, and the run was stopped at 2 hours 24
minutes, before its last own checks and the ECO top's run ended (run
signoff-3). Most of the time goes to the four
sign-off runs, of which the two chains ran side by side.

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

Release 1.0 is not made yet. The release bars (`make release`) compare each
run's figures with the committed record, so they are runs of their own after
`make signoff` has recorded the four configurations. Release runs of the
bank's two configurations were started and stopped to free the machine for
the top's runs, and none has been judged. The frozen build is signed off at
both levels (run signoff-3, commit 73c9d8e). The ECO build's bank is signed off; its top's whole run was stopped before it ended.

The hand-off views of both builds are written by `make handoff` into
`build/handoff/`; `runs/handoff-manifest.txt` lists each file with its size
and checksum. `doc/integration.rst` gives what a chip integration team needs.
