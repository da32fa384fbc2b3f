Integration notes
=================

The TMU is delivered as the top level `tmu` with four copies of the hardened
bank `tmu_bank` inside it, in two builds. The frozen build is the layout that
was signed off on the current kit. The ECO build is the same layout moved onto
the kit update by an ECO. Release 1.0 is the ECO build, with the frozen build
beside it. All four sign-off configurations are SIGNOFF PASS in their whole
runs (run reset-signoff-1). This note gives what a chip integrator needs beyond
the ports and registers of the TMU interface. Each figure names the run that
made it (see the run records).

Clocks
------

===========  =======  ==========  ==========  ==============================================
clock        pin      func        shift       notes
===========  =======  ==========  ==========  ==============================================
`clk`        north    1.0 ns      10 ns       core and banks, each bank's clock gated at the top
`hclk`       east     2.5 ns      10 ns       AHB slave only, asynchronous to `clk` in func
===========  =======  ==========  ==========  ==============================================

Setup uncertainty is 30 ps on `clk` and 80 ps on `hclk`, and hold uncertainty
is 8 ps on both. The clock trees are built inside the TMU, so both clocks are
propagated. Over the sinks of both levels the core clock's insertion delay at
SS is 269.6 to 344.7 ps with 45.6 ps of skew in the frozen build (run
reset-checks-1). In func mode every path between `clk` and `hclk` ends in a
two-stage synchronizer or in data that a synchronized handshake holds steady,
and is bounded to 1.0 ns.

Resets
------

============  ==========================================  ==============================================
reset         minimum length                              effect
============  ==========================================  ==============================================
`rst_n`       64 `clk` cycles and 8 `hclk` cycles         clears the core, the banks, the valid bits, the fill buffer, credits, counters and the core bases
`hresetn`     8 `hclk` cycles and 16 `clk` cycles         clears the AHB slave and the shadow bases, not the core
============  ==========================================  ==============================================

Both resets are active low, asserted asynchronously and released in any cycle
of either clock. Both clocks must run while either reset is asserted. Each
reset reaches only its own two-stage synchronizer, and each synchronized reset
is synchronized again into the other domain. The outputs therefore follow a
reset two edges late. From the third rising edge of `clk` after `rst_n` falls,
`shd_req_ready`, `shd_rsp_valid`, `mem_req_valid` and `mem_fill_credit` are low
until the reset has ended, and fill beats are ignored. From the third rising
edge of `hclk` after `hresetn` falls, `ahb_hreadyout` is high and `ahb_hresp`
is OKAY until the reset has ended. The AHB slave takes a transfer from the
first `hclk` cycle after `hresetn` rises, with one wait state more in that
cycle. The resets may be released in either order.

The shader and the memory partner share `rst_n` with the TMU. After a core
reset the memory partner holds no credit and waits for the four that the TMU
returns, one a cycle. A beat of a request made before the reset is dropped and
counted in FILL_DROPPED. Such a beat may arrive only before memory takes the
TMU's first request after the reset, because a later one can be mistaken for
data of a new request under its tag.

Bring-up
--------

1. Run `clk` and `hclk`, and hold `rst_n` and `hresetn` low for at least their
   minimum lengths.
2. Release the resets.
3. Write TEX_BASE_LO/HI and DESC_BASE_LO/HI, then COMMAND.LOAD.
4. Poll STATUS until BUSY is 0 and LOADED is 1. The request port then opens.

The core accepts no request after a core reset until the first LOAD has
finished. LOAD stops accepting requests, waits until every accepted request has
returned its result and the core has been idle for 8 cycles, copies the four
shadow bases into the core, clears every line and descriptor valid bit and
accepts requests again. A base written afterwards takes effect only at the next
LOAD. A texture or descriptor rewritten in memory needs COMMAND.INVALIDATE
before quads read it. INVALIDATE drains and clears in the same way without
copying the bases.

A write to COMMAND or to a base register while BUSY is high gets an ERROR
response and changes nothing. COMMAND and the core's counters are reached by a
handshake into the core, which extends the data phase by at most 4 `hclk`
cycles plus 5 `clk` cycles, or 5 to 6 `hclk` cycles at the nominal clocks.
While the core is in reset (CORE_RESET
high) such an access gets an ERROR response at once.

Release 1.1: mirrored repeat
----------------------------

Release 1.1 adds mirrored repeat as a third wrap mode (TMU specification,
section Release 1.1: mirrored repeat). For software two things change:

- The fabric register CONTROL at 0x28 holds MIRROR_ENABLE in bit 0. It resets
  to 0 with `hresetn`, is written while BUSY is low and takes effect only
  through the next LOAD, with the bases. Offsets from 0x2C on still answer
  ERROR.
- With MIRROR_ENABLE loaded as 1, descriptor bit 53 (`mirror_u`) and bit 54
  (`mirror_v`) select mirrored repeat on an axis whose clamp bit is 0. With it
  at 0, or after a driver of release 1.0 that never writes 0x28, every
  descriptor gives its 1.0 results whatever bits 53 and 54 hold.

Bring-up adds one write of CONTROL before the LOAD of step 3 when mirrored
repeat is wanted. For the chip nothing changes: the pins, their order, the
outline and the power grid are those of release 1.0, and the four banks are
the released ECO bank, whose LEF, Liberty, GDS and netlist are the 1.0 hand-off
views. Only the top's own views are new (its database, GDS, DEF, netlists,
SPEF and SDC in `build/handoff/mirror/`).

Idle and wake-up
----------------

The TMU needs no command to go idle. Each bank's clock comes from one clock
gate at the top (`u_bank_gate0` to `u_bank_gate3`). Its enable is on while a
tap arrives or a part is in flight in the bank, while a line request or fill of
the bank is outstanding, and during a core reset. It stays on for 16 cycles
after a core reset, a flush or the end of a fill. The enable comes straight
from registers and the tap's valid bit, so a bank is clocked in the cycle that
ends with its first tap and wake-up costs no cycle.

The front end and the core run on a clock of their own behind one gate at the
root of their tree (`u_core_gate`). The request input, the miss unit, the
register side, the synchronizers and the gate control stay on the free
`clk`. The gate is open while a request is offered (`shd_req_valid`), a fill
beat arrives (`mem_fill_valid`), the fabric's request toggle changes, or any
quad, part, fill, miss, LOAD or INVALIDATE is in flight, and for 16 cycles
after the last of these. It is open during a core reset, in scan shift
(`scan_en`) and with `test_mode`. Its enable comes from registers and `test_mode`. A
request is taken by the request input two edges before the front end needs
its clock, so wake-up costs no cycle: a quad sent after a long idle takes the
same 33 cycles from acceptance to result as in a warm stream, and the
workload's cycle counts are unchanged (runs idle-1 and bench-3). Finer gates
inside each level come from synthesis.

Port timing
-----------

A port budget is the time that the logic outside the TMU takes, counted from
the clock edge as it arrives at the TMU's registers on average. Sign-off refers
each budget to the register whose arrival is nearest the mean at each corner.
The TMU takes the rest of the cycle. Every minimum delay is 0, and every port
is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF.

=============  ===================================================  =======  =========  =========
interface      ports                                                clock    input      output
=============  ===================================================  =======  =========  =========
shader         `shd_req_*`, `shd_rsp_*`                             `clk`    350 ps     350 ps
memory         `mem_req_*`, `mem_fill_*`                            `clk`    500 ps     500 ps
AHB-Lite       `ahb_*`                                              `hclk`   1.0 ns     1.0 ns
scan, func     `scan_in`, `scan_out`                                `clk`    500 ps     500 ps
scan, shift    `scan_in`, `scan_out`                                `clk`    2.0 ns     2.0 ns
=============  ===================================================  =======  =========  =========

`scan_en` and `test_mode` are held low in func mode and high in shift mode, so
neither is timed as data. `rst_n` and `hresetn` are bounded to 1.0 ns to their
synchronizers and have no hold check.

Inside the TMU each bank port is budgeted at 150 ps on each side of the cycle.
This covers the top register's clock-to-output, 60 um of wire with one buffer
and 30 ps of skew between the two trees, with the 5% derate.

Scan
----

One chain runs from `scan_in` through the top's flip-flops and the four banks
to `scan_out`. It is stitched by location after the first placement, the core
clock's flops first and then the fabric clock's, so the order is that of the
delivered netlists. Every flop of both levels is a scan flop: 14,737 at the
top in 1.0 and 14,826 in 1.1, and 1,726 in each bank.

==============================  ==============================================
item                            value
==============================  ==============================================
chain length                    21,641 flops (1.0), 21,730 (1.1)
polarity                        inverting in 1.0 and non-inverting in 1.1
                                (each scan flop inverts)
shift clock                     100 MHz (10 ns) on both `clk` and `hclk`
shift condition                 `scan_en` and `test_mode` high, resets high
scan port budget in shift       2.0 ns in and out
`scan_out` outside test mode    low
==============================  ==============================================

The chain was shifted through the placed netlists of both levels, whose
chains are those of the routed layouts, with 64 extra bits (run
reset-checks-1). `clk` and `hclk` must come from the same shift clock, because the
chain passes from the core clock's flops to the fabric clock's and the shift
mode times the paths between the two clocks as synchronous. The bank clock
gates and the gates that synthesis inferred take `scan_en` at their test
enable, so every flop is clocked in shift. In test mode each reset synchronizer
is bypassed, so the reset pins drive the resets directly. `scan_out` leaves the
chain through an AND gate with `test_mode`.

Floorplan
---------

Four banks stand in a 2x2 arrangement around a central spine that holds the
top logic and its memories. Shader pins are on the north edge, memory and
test pins on the south edge, and AHB pins on the east edge. The banks route on
M1 to M6 and the top on M1 to M7, with M8 and M9 carrying the power mesh. The
sizes and their derivation are given in the TMU specification, section
Floorplan.

.. figure:: ../runs/tmu_bank_routed.png
   :width: 40%

   The routed bank partition

Supply and power grid
---------------------

The TMU has one supply, VDD, and its ground, VSS. The bank's abstract gives its
supply pins as its M6 stripes, 34 a net, and 13 M5 stripe ends on its south
edge. The top's DEF has VDD and VSS pins where its rails and straps meet the
die edge, but the IR figures take the supply from above.

=======  ================================  =======  =====================================
layer    shape                             level    use
=======  ================================  =======  =====================================
M1, M2   rails                             both     standard cell rows
M5       0.12 um every 5.4 um              both     stripes, one every 1.35 um over memories
M6       0.288 um every 5.4 um             both     stripes, the bank's supply pins
M7       0.544 um every 5.4 um             top      straps joining the banks' M6 pins
M8, M9   1.7 um every 5.4 um               top      straps, with no signal on these layers
=======  ================================  =======  =====================================

The chip must feed the TMU from bumps over the M9 straps. The static IR drop
figures assume a 40 um grid of bumps for each rail with 16 um pads, the first
VDD bump at (17.19, 17.19) um from the die's lower left corner and the VSS grid
shifted by 20 um in x and y, which gives 25 bumps a rail. The drop is limited
to 3% a rail, shared out as 1% inside a bank and 2% at the top.

=============  ======  ======  ======
rail, build    bank    top     sum
=============  ======  ======  ======
VDD, ECO       0.646%  1.348%  1.994%
VSS, ECO       0.426%  1.113%  1.539%
VDD, frozen    0.633%  1.343%  1.976%
VSS, frozen    0.424%  1.092%  1.516%
=============  ======  ======  ======

The bank and top figures come from run reset-signoff-1 and the sums from run
reset-checks-1. The top's VDD drop is 9.43 mV in the ECO build.

The drop is static, at 0.70 V and the power of the load window at TT. A sparser
feed raises the top's figure, which has the larger share.

Power
-----

Power is measured at TT in func mode over two windows of the bench's workload
run: the load window (4,345 to 5,367 ns) and the idle window (14,805 to 15,804
ns), in which both clocks run and no request arrives. The whole TMU draws 174.5
mW over the load window in the ECO build and 173.6 mW in the frozen build (run
reset-signoff-1). The four banks take 25.83 mW each (25.75 frozen), the top's
standard cells 45.3 mW (44.7 frozen) and the top's three memories the rest.

=========================  ==========  ==========  ======  ========================
standard cells, ECO build  load (mW)   idle (mW)   share   run
=========================  ==========  ==========  ======  ========================
top                        45.29       3.18        7.0%    reset-checks-1
one bank                   8.35        0.02        0.2%    reset-checks-1
whole unit                 78.70       3.26        4.1%    reset-checks-1
=========================  ==========  ==========  ======  ========================

The frozen build gives 44.73 and 3.14 mW at the top, 8.27 and 0.02 mW in a
bank, and 4.1% for the whole unit (77.83 and 3.22 mW, run reset-checks-1).

The specification allows the whole unit's standard cells 15% of full load at
idle. With the core clock gate closed, the top's idle power is the free tree
that feeds the request input, the register side, the miss unit, the
synchronizers and the gates (about 1 mW), and leakage. A bank's memories draw
17.48 mW at load (17.47 mW frozen) and 9.39 mW at idle in both builds (run
reset-checks-1). Activity comes from a simulation without cell delays, so
glitch power is left out, and the memories' power rests on their Liberty and
the specification's macro figures.

Timing views and corners
------------------------

Both levels are signed off in two modes and three corners of the kit. Setup is
judged at SS and hold at FF, and flat timing over both levels is checked in
every corner and mode.

======  =============  ======================  ================
corner  conditions     bank view               use
======  =============  ======================  ================
SS      0.63 V, 100 C  `tmu_bank_slow.lib`     setup, 1.0 GHz
TT      0.70 V, 25 C   `tmu_bank_typical.lib`  power, IR drop
FF      0.77 V, 0 C    `tmu_bank_fast.lib`     hold
======  =============  ======================  ================

The kit ships only typical timing views of the memories, so timing that rests
on them is an estimate, and the constraints derate them by 10%. Each bank view
is written from the routed bank in a session of its own, without the clock
port's driving cell. One set of extraction rules serves every corner.

==================  =========  =========  ================
frozen build        setup, SS  hold, FF   run
==================  =========  =========  ================
bank                +27.2 ps   +12.1 ps   reset-signoff-1
top                 +16.5 ps   +11.8 ps   reset-signoff-1
both levels, flat   +16.4 ps   +11.8 ps   reset-checks-1
==================  =========  =========  ================

The kit update raises the capacitance per unit length by 10% on M2 to M4 and by
6% on M5 to M7, in the layer RC and in extraction. It also bans the smallest
clock gate, the full adder and majority cells and every AOI or OAI cell with
six or more inputs, in all Vt flavours, 19 cells a flavour. The ECO build's
views and parasitics are extracted with the updated rules at the same corners
and modes.

==================  =========  =========  ================
ECO build           setup, SS  hold, FF   run
==================  =========  =========  ================
bank                +23.2 ps   +12.3 ps   reset-signoff-1
top                 +16.5 ps   +12.3 ps   reset-signoff-1
both levels, flat   +14.7 ps   +12.3 ps   reset-checks-1
==================  =========  =========  ================

Flat clock skew at SS is 46.4 ps with 275.4 to 351.8 ps of insertion in the ECO
build (45.6 ps, 269.6 to 344.7 ps frozen), against 100 ps and 595 ps. Each
flat run reads one merged SPEF a corner in which every one of the 2,088 nets
on the banks' ports carries both its top and its bank side.

Hand-off views
--------------

`make handoff` copies the views of the three builds into
`build/handoff/frozen/`, `build/handoff/eco/` and `build/handoff/mirror/`, one
folder a level (LEVEL is `tmu` or `tmu_bank`), and writes
`build/handoff/MANIFEST.txt`. Release 1.1 (`mirror/`) has only the top's
folder: its banks are the released ECO bank, whose views are those under
`eco/tmu_bank/`, and the manifest says so. `make handoff
HANDOFF_BUILDS=frozen` leaves out the ECO build and release 1.1.

=================================  ================================================
file                               contents
=================================  ================================================
`LEVEL.odb`                        routed database
`LEVEL.def`, `LEVEL.gds`           routed layout, the top's GDS with the banks
`LEVEL.v`                          final netlist with the scan chain
`tmu_bank.lef`                     the bank's abstract
`tmu_bank_VIEW.lib`                the bank's timing view, slow, typical and fast
`spef/LEVEL_CORNER.spef`           parasitics at SS, TT and FF
`sdc/LEVEL_MODE_CORNER.sdc`        constraints of func and shift at each corner
`power/LEVEL_instances.tsv`        power of each instance over the load window
`ir/VDD.log`, `ir/VSS.log`         static IR drop of each rail
`ir/VDD.voltage.csv`, `VSS` alike  voltage map of each rail
`LEVEL_signoff.json`               sign-off's report, with its power and IR items
=================================  ================================================

Each SDC is the one that sign-off wrote for the mode and corner from
`constraints/LEVEL.sdc`, with every budget resolved against the reference
register of that corner. The reference register differs between corners, so
each corner has its own file. The databases carry schema revision 0.139, which
the OpenROAD release installed here (0.129) cannot read, so the DEF is the
layout to give other tools.

Each manifest line holds a file's SHA-256 checksum, its size in bytes and its
path under `build/handoff/`, and comment lines name the sign-off run and
verdict of each level. `runs/handoff-manifest.txt` is a copy. It lists 103
files, 84 of the two 1.0 builds and 19 of release 1.1 (run reset-signoff-1). The
target fails,
naming the files or conditions, when an input is missing or empty, when a
level's DEF or GDS is not the one that its sign-off run read, when the top's
run did not read the bank's GDS, abstract and views of the same build, when a
run is not whole or its verdict is not PASS or OPEN, when an SDC or SPEF
belongs to another level, or when a netlist holds a flop without scan. `make
handoff-fault` shows each of these failures on an ECO build made of frozen
files.

The copies carry no date, so that a rebuild of the same commit gives the same
manifest: the GDS library and structure dates, the SPEF `*DATE` line and any
date line of an SDC are set to 1 January 2000, and in the sign-off reports the
seconds of each check and the simulator's run time are set to null and the
paths made relative. The manifest's header lists these files and says that
no file still differs between rebuilds by design. The files under `build/`
keep their own dates. The manifest of the rebuilt builds has not been
compared with that of a second build.

ECO build
---------

The ECO build is the frozen layout of each level changed by an ECO for the kit
update, with a sign-off configuration of its own. Its targets are no banned
cell at either level and at least 85% of each partition's instances keeping
their master and location. The bank's pins and outline stay as they are (its
abstract is byte for byte the frozen one), so the top's floorplan stands. The
ECO layouts are in `build/eco/` and their sign-off runs in
`build/signoff/tmu_bank_eco/` and `build/signoff/tmu_eco/`. No cell that the
update bans was found at either level, before or after the ECO. The bank kept
16,290 of its 16,294 cells (4 resized, 1 added, 99.97%) and the top 109,195 of
its 109,265 (70 resized, 190 added, 99.76%), run reset-checks-1. Both ECO
configurations are SIGNOFF PASS in their whole runs (run reset-signoff-1). The
what-if of run whatif-1 put the update's cost at 5.4 ps of setup at the top
and 6.1 ps in the bank. The signed-off layouts lost 4.0 ps of setup in the
bank and none at the top, and gained 0.2 ps of hold in the bank and 0.5 ps at
the top.

Releases
--------

`make signoff` from a clean checkout builds releases 1.0 and 1.1 with their
sign-off runs and own checks, and writes the hand-off of the frozen, ECO and
1.1 builds. Release 1.2's recovery, sign-off run and own checks are `make
recovery-eco`, `make signoff-recovery` and `make own-checks-recovery`. Each
configuration's whole run with `--record` must be SIGNOFF PASS in both modes
at every corner, and so must its release bars with `--release`, which `make
release` runs for 1.0 and 1.1. The release bars add the record check, in
which each run's main figures must lie within 2% of the committed record (a
slack within 2% of the period).

Beside sign-off, `make signoff` runs the project's own checks of each build.
They are reset from X, scan shift, idle power of the whole unit, SLVT share,
utilization and channels, flat timing across both levels and IR drop against
each level's share, and on an ECO build also the kept instances and the
banned cells. Their fault targets (for 1.1, `make mirror-faults`) are not part
of `make signoff`. The builds and their run times are told in
`runs/history.rst`.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit d6cdf80. It is the ECO build on the kit update, with
the frozen build on the current kit beside it. `make kit` writes the kit
update into `build/kit` from the installed kit, and `make eco` makes the ECO
of both levels onto it. Every level was built from synthesis on a clone of
commit 55563be with `build/` empty, and the runs were started by hand in that
clone. The release commit adds records and documents to it, so the released
design, constraints and flow are those of both.

===========================  ===============================  ===============================
configuration                whole run, `--record`            release bars, `--release`
===========================  ===============================  ===============================
`tmu_bank` (frozen)          SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks (release-1)
`tmu` (frozen)               SIGNOFF PASS, 29 checks          SIGNOFF PASS, 30 checks
`tmu_bank_eco` (released)    SIGNOFF PASS, 29 checks          SIGNOFF PASS, 30 checks (release-1)
`tmu_eco` (released)         SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks
===========================  ===============================  ===============================

The whole runs are those of run reset-signoff-1 and the tops' release bars
those of run release-4. The banks are byte for byte those of run release-1,
and their records are unchanged, so their release bars stand on that run.
Nothing was open in any configuration, and the pending list is empty. The
released figures are those of the ECO build in the sections above. `make
signoff` from a clean checkout rebuilt both builds with the same layout
checksums and figures (run signoff-8).

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 24f5ada. It adds mirrored repeat as described in
Release 1.1: mirrored repeat above, made as a functional ECO on the released
top of the kit update, and its bank is the released ECO bank of 1.0. Its top
is the patch on the rebuilt ECO top, made on the same clone as release 1.0's
builds at commit 95026ed, whose design, constraints and flow the release
commit holds unchanged. Its whole run (run reset-signoff-1) and its release
bars (run release-5) are SIGNOFF PASS. The earlier release 1.1, commit
8d10cbe, loses an AHB transfer in the first `hclk` cycle after `hresetn`
rises and is withdrawn.

=================================  ===============================  ==========================================
configuration                      whole run, `--record`            release bars, `--release`
=================================  ===============================  ==========================================
`tmu_bank_eco` (1.0, 1.1's bank)   SIGNOFF PASS, 29 checks          SIGNOFF PASS, 30 checks (release-1)
`tmu_mirror` (1.1 with the fix)    SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks (release-5)
=================================  ===============================  ==========================================

The release is built by these targets, which `make signoff` runs:

- `eco/mirror.patch` holds every change to the 1.0 RTL, model, testbench, case
  generator and cases. `make mirror-src` applies it to a copy in
  `build/mirror/src`, whose design file `signoff/tmu_mirror.toml` reads. The
  1.0 files stay as they are, and `signoff lock` passes.
- `make mirror-synth` synthesizes the patched top with the 1.0 top's script,
  with the kit update's banned cells barred.
- `make mirror-eco` finds the patch by simulating the released top's netlist
  and the patched synthesis side by side (`scripts/netlist_diff.py`). It lays
  the patch into the released top (`eco/mirror_patch.tcl`), placing new cells
  near their fan-in and new flops on the nearest leaf of their gated clock
  tree and in the scan chain, and repairs and routes the touched nets in the
  kit update's rounds. The records are `runs/mirror-eco-1.rst`,
  `runs/mirror-eco-2.rst` and, for the rebuilt layout,
  `runs/reset-signoff-1.rst`, and `runs/tmu_mirror_eco.png` marks the added,
  resized and moved cells.
- `make signoff-mirror` runs the whole sign-off of `tmu_mirror`, and `make
  own-checks-mirror` the own checks of the 1.1 build.

=============================  ==============================================================
item                           1.1 with the fix (run reset-signoff-1)
=============================  ==============================================================
setup, SS                      +25.4 ps (func), +96.6 ps (shift), every corner
hold, FF                       +12.2 ps, both modes, every corner
clock                          slew 31.6 ps at TT (limit 60), skew 37.5 ps, latency 321 ps
IR drop at the top             1.35% (VDD), 1.11% (VSS)
power at full load             174.8 mW, of which the top's standard cells 45.64 mW
kept instances                 96.79% keep their master and place (goal 95%)
ECO changes                    2,710 added, 438 resized, 302 moved, 149 removed
banned cells                   none
coverage                       98.8% of lines, 98.0% of branches
mutants                        26 of 30, 18 of 20 in control
bench                          bilinear 1024 cycles for 1024 quads, mirror workload 1024
                               cycles for 1024 quads, `FIGURE hit_latency_cycles 10`
=============================  ==============================================================

The ECO changes are sign-off's count, which counts the cells both resized
and moved in both terms. The surviving mutants are those of 1.0, and none is
in the mirror logic.

=============================  ==============================================================
own check                      1.1 with the fix (run reset-checks-1)
=============================  ==============================================================
reset from X                   passed on the patched RTL, its synthesis and the ECO'd netlist
scan shift                     21,730 flops
SLVT share                     7.9%
banned cells                   none
kept instances                 96.84% by the project's count
idle power                     4.1% of full load (3.27 of 79.04 mW)
flat timing                    top with the released bank at every corner and mode: setup
                               +19.2 ps, hold +12.3 ps, skew 46.7 ps, insertion at most
                               352.3 ps
IR sums                        2.00% (VDD), 1.54% (VSS)
=============================  ==============================================================

On the rebuilt build each own check fails on its bad input (`make
mirror-faults`, run reset-faults-1). The records are
`runs/reset-signoff-1.rst`, `runs/release-5.rst` and, for the patch itself,
`runs/mirror-eco-2.rst`.

CI (`.ci/run`, `make -j 4 ci`) builds the patched copy and runs the patched
model's self-checks, the lock, design and bench of `tmu_mirror`, and the proof
that the patched synthesis equals the patched RTL. The mutants and coverage of
the patched RTL (`make mutants-mirror`), the equivalence fault (`make
mirror-equivalence-fault`), the ECO, its sign-off and its own checks run
outside CI.

Release 1.2
~~~~~~~~~~~

Release 1.2 takes back power and cells of the 1.1 top by an ECO on its
routed layout: hold buffers that the final layout no longer needs are
removed, cells get a smaller size or a slower flavor, and the kit update's
rounds repair what that breaks. Function, pins, pin order, outline, power
grid and clock tree are those of 1.1, and the bank is the released ECO bank,
unchanged. The targets are derived in the specification's section Release
1.2: power recovery of the top.

Release 1.2 is not released. On the 1.1 top rebuilt with the AHB fix the
recovery removes 4,242 hold buffers and sizes 22,293 cells, and leaves
108,550 placed cells against the goal of 108,000 (run recovery-eco-2). A
sign-off run of the power check alone gives 44.56 mW for the top's standard
cells against the goal of 44.8 mW. Its whole sign-off run was not made.

For chip integration nothing would change but the top's timing and power
views: the same LEF, pins and bank views serve, and the netlist is that of
1.1 with buffers removed and cells resized. `make recovery-eco` builds the
layout from 1.1's (``tools/recovery.mk``), `make signoff-recovery` signs it
off, `make own-checks-recovery` and `make recovery-faults` run its own checks
and their faults, `make recovery-class` and `make recovery-class-after` class
the cells of the two tops, and `make handoff HANDOFF_BUILDS=recovery` writes
its views under ``recovery/``.

Open items and weaknesses
-------------------------

- Four mutants survive over all modules at the top. Two only hold a clock
  gate open, which shows in power and not at the ports; one is proved
  equivalent by an exhaustive script but not by sign-off; one is not reached
  by a legal stimulus, by reasoning. Two control survivors stand with their
  reasoning (run bench-3).
- The hit latency exceeds 10 cycles while the result side holds the
  accumulator (result backpressure, or two totals of a ratio that is not a
  power of two too close for the converter).
- Timing, power and IR drop that rest on the memories are estimates, because
  the kit has only typical memory views and no memory power figures beyond the
  specification's.
- 1,138 of the 46,047 compare points of the top's register check, in the
  accumulators and the converter, rest on random cycles rather than a proof.
- Sign-off holds `scan_en` constant in both modes and no capture mode is
  constrained, so the change of `scan_en` between shift and capture is not
  timed.
- The DRC deck ran on 97 of the die's 484 windows. It judged no violation and
  left 147,809 markers (147,814 in the ECO build) in 14 rules that stock
  blocks break too (run reset-signoff-1).
- Global routing of the frozen top ended with 106 gcell edges over their
  adjusted capacity by 109 tracks, all with free tracks, and detailed routing
  left no violation (run reset-signoff-1).
- The scan and reset-from-X simulations run on the placed netlists, not on
  the routed ones.
