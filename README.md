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
is routed and signed off (SIGNOFF PASS). **The top is not signed off**: it is
routed to GDS and meets timing at every corner, and its misses (size, IR drop,
register equivalence) are listed in `signoff/pending`.

![The routed top level: four banks around the spine](runs/tmu_routed.png)

## Targets and measured results

Each figure names the run (see `runs/README.rst`) and the commit it was made
at. Placement figures use ideal clocks and are estimates.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| sign-off, bank | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | route-4 at 18287e1 (route-3 at c137850 before it) |
| sign-off, top | SIGNOFF PASS | not signed off: routed to GDS; timing passes, misses in signoff/pending | top-route-1 at 70b0eea |
| core clock at SS, bank | 1.0 ns, no negative slack | setup +27.2 ps (SS), hold +12.1 ps (FF), routed and extracted | route-3 at c137850 |
| core clock at SS, top | 1.0 ns, no negative slack | setup +19.7 ps (SS), hold +12.5 ps (FF), routed and extracted | top-route-1 at 70b0eea |
| bilinear rate | 1 quad a cycle | 1024 cycles for 1024 quads | route-3 at c137850 (bench) |
| trilinear rate | 1 quad in 2 cycles | 1023 cycles for 512 quads (ideal 1023) | route-3 at c137850 (bench) |
| anisotropic rate | 2N cycles for N:1 | 1017 cycles for 128 quads at 4:1 (ideal 1017) | route-3 at c137850 (bench) |
| five textures in turn | 1 quad a cycle | 1024 cycles for 1024 quads | route-3 at c137850 (bench) |
| texels weighted a bank a cycle | 2 to 4 | 4 | route-3 at c137850 (bench) |
| hit latency | at most 10 cycles | 10 by the pipeline's registers; the bank's 7 cycles held by an assertion in every bench run | plan, "Hit latency" |
| bank starting utilization | 54% | 54% by the outline script | place-1 at 5e1f96d |
| channels between partitions | at most 12 um | 11.88 um | place-4 at fe5f5e4 |
| SLVT share | at most 28% at every level | 6.0% (bank, routed), 10.6% (top, synthesized) | route-3 at c137850, synth-2 at 1dd337e |
| cells the kit update bans | near 5% before the ECO, none after | 0 at both levels | route-3 at c137850, synth-2 at 1dd337e |
| bank cells | about 22,000 | 14,802 (16,291 placed) | route-3 at c137850 |
| top cells | about 20,000 (60,000 allowed) | 76,377: **missed**, see signoff/pending | synth-2 at 1dd337e |
| clock inside the bank | about 250 ps of the 595 ps insertion | 130 ps latency, 18.8 ps skew at SS | route-3 at c137850 |
| core skew, insertion delay | 100 ps, 595 ps, flat | top's own registers: 25.5 ps skew, 271 ps latency at SS; flat across the levels not measured | top-route-1 at 70b0eea |
| static IR drop | 3% a rail: bank 1%, top 2% | bank 0.63% (4.4 mV, load window); top 9.9% (69 mV at the tap queue): **missed** | route-4 at 18287e1, top-route-1 at 70b0eea |
| idle power | at most 15% of full load | bank 0.2% (its clock gated at the top); top not measured | figures-1 at the route-3 layout |
| coverage of the RTL | 90% of lines and branches | 98.5% of lines, 97.6% of branches (top bench) | cov-1 at 5dbccad |
| scan | full scan, every chain shifts | 1,726 flops (bank), 21,633 (top, one chain) shift | place-4 at fe5f5e4 (scan shift simulation) |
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

`build/` holds every result and is never committed.
