# TMU: texture filtering and address unit

The TMU filters texels for one shader core of a discrete GPU. It takes one quad
request a cycle (four FP32 coordinate pairs and a descriptor index), finds the
quad's footprint, level of detail and anisotropy, expands it into bilinear,
trilinear or anisotropic taps with 9-bit weights, fetches them from a
four-bank texel cache with BC1, BC3, BC4, BC5 and RGBA8 decode, and returns four
RGBA FP16 colors. Misses go out on a 40-bit request port and are filled over a
128-bit credit port, and an AHB-Lite port carries the configuration.

It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as a top level, `tmu`,
and a bank partition, `tmu_bank`, hardened once and placed four times. The bank
is routed and signed off (SIGNOFF PASS). **The top is not signed off**: its
whole sign-off run is SIGNOFF OPEN, with every check passed but its size, and
the unit's idle power misses its limit. Both misses are listed in
`signoff/pending`.

![The routed top level: four banks around the spine](runs/tmu_routed.png)

## Targets and measured results

Each figure names the run (see `runs/README.rst`) and the commit it was made
at. Placement figures use ideal clocks and are estimates.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| sign-off, bank | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | bank-signoff-2 at e4be4ca (route-4 at 18287e1 before it) |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, size open | top-signoff-1 at 7fe0c0c |
| core clock at SS, bank | 1.0 ns, no negative slack | setup +27.2 ps (SS), hold +12.1 ps (FF), routed and extracted | route-3 at c137850 |
| core clock at SS, top | 1.0 ns, no negative slack | setup +18.1 ps (SS), hold +10.3 ps (FF), routed and extracted | top-signoff-1 at 7fe0c0c |
| flat timing, both levels | no negative slack, every corner and mode | setup +18.0 ps (SS func), hold +10.2 ps (FF shift) | flat-2 at 7fe0c0c |
| bilinear rate | 1 quad a cycle | 1024 cycles for 1024 quads | route-3 at c137850 (bench) |
| trilinear rate | 1 quad in 2 cycles | 1023 cycles for 512 quads (ideal 1023) | route-3 at c137850 (bench) |
| anisotropic rate | 2N cycles for N:1 | 1017 cycles for 128 quads at 4:1 (ideal 1017) | route-3 at c137850 (bench) |
| five textures in turn | 1 quad a cycle | 1024 cycles for 1024 quads | route-3 at c137850 (bench) |
| texels weighted a bank a cycle | 2 to 4 | 4 | route-3 at c137850 (bench) |
| hit latency | at most 10 cycles | 10 by the pipeline's registers; the bank's 7 cycles held by an assertion in every bench run | plan, "Hit latency" |
| bank starting utilization | 54% | 54% by the outline script | place-1 at 5e1f96d |
| channels between partitions | at most 12 um | 11.88 um | place-4 at fe5f5e4 |
| SLVT share | at most 28% at every level | 6.0% (bank, routed), 9.7% (top, routed) | route-3 at c137850, top-route-3 at 02abb53 |
| cells the kit update bans | none after the ECO | 0 at both levels: synthesis bars them from the first synthesis on | route-3 at c137850, top-route-3 at 02abb53 |
| bank cells | about 15,000 (30,000 allowed) | 14,802 (16,291 placed) | route-3 at c137850 |
| top cells | about 77,000 (154,000 allowed) | 77,348 in synthesis | size-tmu at the frozen RTL 21688e7 |
| clock inside the bank | about 250 ps of the 595 ps insertion | 130 ps latency, 18.8 ps skew at SS | route-3 at c137850 |
| core skew, insertion delay | 100 ps, 595 ps, flat | flat over 21,518 sinks of both levels at SS: 55.2 ps skew, 251 to 308 ps insertion (top's own registers: 38.7 ps, 259 ps) | flat-2, top-signoff-1 at 7fe0c0c |
| static IR drop | 3% a rail: bank 1%, top 2% | VDD: bank 0.63%, top 1.18%, sum 1.81%; VSS: 0.42%, 0.93%, sum 1.35% (bumps as in the plan's "Power grid") | route-4 at 18287e1, top-signoff-1 at 7fe0c0c |
| idle power | at most 15% of full load | whole unit 26.5%: **missed** (top's cells 46%, bank 0.2%), see signoff/pending | top-signoff-1 at 7fe0c0c, figures-1 |
| coverage of the RTL | 90% of lines and branches | 98.5% of lines, 97.6% of branches (top bench) | top-signoff-1 at 7fe0c0c |
| scan | full scan, every chain shifts | 1,726 flops (bank), 21,633 (top, one chain) shift | place-4 at fe5f5e4 (scan shift simulation) |
| outline | frozen at RTL freeze: at most 5,330 um2 (bank) and 45,960 um2 (top) | die 214.38 x 214.38 um (45,958.8 um2); bank 60.912 x 87.48 um (5,328.6 um2) | top-route-3 at 02abb53 |
| ECO: banned cells, kept instances | none, at least 85% | not started | |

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

    make signoff    both levels to GDS, sign-off of the bank and then the top,
                    and the project's own checks: reset from X, scan shift,
                    idle power, cell counts, floorplan, flat timing and IR drop
                    against each level's share

Flat timing and the IR shares read the levels' whole sign-off runs. `make
signoff` runs outside CI. It takes a few hours, most of it in sign-off: the
bank's whole run took about 30 minutes here and the top's about 60.

`build/` holds every result and is never committed.

## RTL freeze

The RTL is frozen at commit 21688e7 (the files named in `design.json` and
`designs/tmu_bank.json`), with the outline above. A later RTL change needs a
reason from a report, a review or a failing test. One change followed: the
hit-latency assertion in the core now waits for a known reset, because the
reset-from-X simulation failed on it (run sims-3). It changes no logic. The first such reason is
already known: the idle power miss of run top-signoff-1 calls for enables on
the top's pipeline registers and a gate on its front and core clock.
