Design review
=============

The plan was read twice against the requirements, and each fault was shown by
a failing case. The table keeps the result. Rows R1 to R13 come from the first
reading and rows R14 to R19 from the second. Rows R20 to R24 come from the
reading of the plan for release 1.1, which adds mirrored repeat as a
functional ECO. The last column names the
testbench run, model or layout run that covers the row, and its state at the
last run.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Lines mapped to banks by tile parity put at least 9 of a 1:1 quad's 16 taps in one bank, so the stated rates hold only for hand-placed quads.
     - Bank from the texel parity, so each pixel puts one tap in each bank and lane j is pixel j.
     - Bench run `workload`: 1024, 1023 and 1017 cycles, the ideal counts (run route-3).
   * - R2
     - high
     - Whole-group replay with two ways livelocks: a group that needs three lines of one set never has them all, and three groups that thrash one set in two banks evict each other.
     - Retire and replay by part, one line a bank a part, and only the oldest part may request a fill.
     - Both protocol models (no error, run by `make model`); bench run `misses` with the cases r2_thrash and r2_three_lines (passes, run route-3).
   * - R3
     - high
     - Rebuilding pixel 3 as p0 + ddx + ddy samples perspective and dependent-read quads at the wrong texel.
     - The header holds pixel 0's position and the other pixels' offsets, or all four positions in a long header.
     - Bench run `nonaffine` against the reference model (passes, run route-3).
   * - R4
     - high
     - The expander cannot read the single-port descriptor macro, which the request input reads every cycle.
     - Quad slots in flops beside the expander hold the descriptor fields.
     - Bench runs `descriptors` and `workload` (workload_five at 1024 cycles, run route-3).
   * - R5
     - medium
     - A descriptor index beyond the 64-entry table had no defined outcome.
     - A 64-entry descriptor cache with tags and a miss path to the descriptor table in memory.
     - Bench run `descriptors` with 96 indices (passes, run route-3); the message model.
   * - R6
     - medium
     - With the result port stopped, 12 to 14 quads in flight have nowhere to go.
     - Two-entry result skid buffer. A quad's last part is replayed when it is full.
     - Bench run `backpressure` (passes, run route-3); the message model.
   * - R7
     - high
     - The bank clock gate is closed through reset and scan shift, so the banks never reset or shift.
     - The gate enable includes reset and the cycles after it, and its test enable is `scan_en`.
     - Reset from X at both levels and the scan shift simulation through the whole chain (both pass, run place-4); bench runs `reset_core` and `reset_both` (pass, run route-3).
   * - R8
     - high
     - A fill requested before a core reset returns after it into another line's slot, and stale credits overflow the fill buffer.
     - The memory partner shares `rst_n`. Beats carry their request's tag and an unmatched beat is dropped and counted.
     - Bench run `reset_core` with fills in flight (passes, run route-3).
   * - R9
     - medium
     - 23 tag bits with 5 set and 6 offset bits cover 34 address bits, so textures 16 GiB apart alias.
     - Textures lie in a 16 GiB window whose base is a register.
     - Bench run `alias` (passes, run route-3).
   * - R10
     - medium
     - The AHB slave cannot see a core reset, so an access during bring-up reaches logic in reset or stalls the bus.
     - Each reset is synchronized into the other domain. Core-domain accesses get ERROR during a core reset, and the core ignores a fabric in reset. A transfer in the first `hclk` cycle after `hresetn` rises gets one wait state while the synchronizer ends the slave's reset, and then takes effect.
     - Bench runs `reset_core`, `reset_fabric` and `reset_both` (pass, run route-3). `reset_fabric` also makes a base write, a COMMAND write and a counter read in each of the first three `hclk` cycles after a fabric reset (passes, run reset-first-1).
   * - R11
     - high
     - With registers at the spine edge the hit latency is 11 cycles.
     - No spine-edge registers, and the tag macro samples the set index from the port. The latency is 10, with the accumulate at edge 10.
     - Placed timing of the tap and return wires (top WNS +20.8 ps, run place-4); an assertion in the core holds each bank's return to 7 cycles in every bench run.
   * - R12
     - high
     - About 2,000 full-adder and majority cells in a bank make the ECO exceed its 15% of changed instances.
     - Synthesis bars the cells that the kit update bans from the first synthesis on, so the ECO has none to replace.
     - Banned-cell count in every synthesis report: 0 at both levels (runs synth-2 and route-3).
   * - R13
     - medium
     - The bank's macro column left under 1 um of halo and the die was not square.
     - Tag macro beside the pin edge. Bank height from the data macros, width from utilization, spine from the square outline.
     - Floorplan scripts and the floorplan check in CI (passes, run place-4).
   * - R14
     - high
     - Nine-bit tap weights that include the mip weight and 1/N round badly: a 16:1 quad on a white texture returns 1.25 or 0.75.
     - Banks apply only bilinear weights, which sum to exactly 256. The accumulators apply the mip weight, and the converter divides by N, at full precision.
     - Bench run `edges`, whose 16:1 white quad gives exactly 1.0 (passes, run route-3); model self-check.
   * - R15
     - high
     - A rewound later group has lost its quad's position when the quad's first entry was freed and overwritten.
     - All entries of a quad are freed together when its last part retires. On a rewind the expander reads the header again.
     - Bench run `misses` with the case queue_full, whose 16:1 quads fill the queue while later groups miss (passes, run route-3); the replay model.
   * - R16
     - high
     - Clamped and wrapped taps of one pixel fall in one bank (a 1x1 level, a clamped edge, an odd wrapped width), which has one lane for the pixel.
     - The bank comes from the tap coordinate before clamp or wrap. The line address uses the final coordinate.
     - Bench run `edges` with 1x1 levels, clamped edges and widths of 1 and 2 (passes, run route-3).
   * - R17
     - high
     - Nothing invalidates the caches when a base, a texture or the descriptor table changes, so stale lines hit.
     - Bases take effect only through a LOAD command, which drains, loads and clears every valid bit. INVALIDATE clears them without a load.
     - Bench run `alias`, with LOAD and INVALIDATE also sent while quads are in flight (passes, run route-3).
   * - R18
     - high
     - Four descriptor slots limit five textures used in turn to 0.4 quads a cycle.
     - 32 quad slots, one a quad, taken at the tap queue and freed when the result leaves.
     - Bench run `workload` with the case workload_five: five textures in turn give `five_texture_cycles 1024` for 1024 quads (run route-3).
   * - R19
     - high
     - A fabric reset alone clears the bases while the core is fetching, and wrong lines are cached as valid.
     - The core's working bases are reset only by `rst_n` and loaded whole by LOAD. No request is accepted after a core reset until the first LOAD.
     - Bench run `reset_fabric` (passes, run route-3).
   * - R20
     - high
     - Release 1.0 ignores the reserved descriptor bits, and its own cases fill them with noise. Descriptor 1 of the edge cases has bit 54 set and `clamp_v` clear, so if the bit acted alone its v axis would mirror and a tap at row -3 would read row 2 in place of row 61. 33 of the 41 descriptors that the edge cases use carry bit 53 or 54, 30 of them on an axis without clamp.
     - A fabric-domain register CONTROL at 0x28 whose bit 0, MIRROR_ENABLE, resets to 0 and reaches the core only with LOAD. Bits 53 and 54 act only while it is set.
     - Model self-check on the released cases: every result holds with the enable clear, and with it set once bits 53 and 54 are cleared (passes). The released cases on the 1.1 RTL with the enable clear, the mirror cases with it set, and an AHB test of 0x28 for its reset value, write, read and effect after LOAD, in the bench of the 1.1 configuration (all twelve runs pass, and the same runs pass on the ECO'd netlist in gate-level simulation, runs signoff-5 and signoff-6).
   * - R21
     - medium
     - A mirror position held in [0, 2W * 256) has no headroom at log_width 12. X = 2,096,952 with a probe offset of +384 saturates P at 2,097,151, so probe 0 reads column 8191, folded to 0, with fu = 127 in place of columns 0 and 1 with fu = 56. The summed x weights of pixel 0 come out {0: 383, 1: 256, 2: 256, 3: 129} against {0: 512, 1: 312, 2: 200}. The model saturates in the same way, so the testbench alone would pass.
     - The low log_width + 9 bits taken as a signed number, in [-W * 256, W * 256). It is the same value modulo the period and leaves the headroom of repeat.
     - Model self-check of this quad (passes). The case mirror_edges holds 24 quads on a texture 4096 texels wide, sampled anisotropically toward -u across the seam at 0, whose results the case generator also computes from exact positions with no 22-bit saturation and compares. The edge run of the testbench on the 1.1 RTL (passes, runs signoff-5 and signoff-6).
   * - R22
     - medium
     - Copying the whole fan-in cones of the changed front-end and address-generator registers would replace about 3,000 to 3,800 cells (an estimate). The kept share allows removed plus resized plus moved plus 0.95 times added cells of at most about 5,400 of 108,247, and a copied cell counts twice, so the share comes out near 93%.
     - The patch is made at the changed nets: the fold inserted on the wrapped nets and one mask bit for each axis, with new cells placed near their fan-in and new flops on the nearest leaf of their gated clock tree.
     - Kept-instance figure of the ECO's own check and of sign-off's goal, at least 95%: 96.84% (2,641 added, 451 resized, 291 moved, 120 removed, runs signoff-5 and signoff-6).
   * - R23
     - low
     - The testbench already has the twelve runs that sign-off allows, so a run of its own for mirrored repeat would be the thirteenth.
     - The mirror workload follows the power window of the workload run, and the function cases join the edge and format runs.
     - The bench check of the 1.1 sign-off configuration: twelve runs, the mirror workload at 1024 cycles for 1024 quads (passes, runs signoff-5 and signoff-6).
   * - R24
     - low
     - Port latency less the stated stages reads 11 for an isolated quad with a long header and for a trilinear quad, while the interval from the scheduler to the accumulator stays 10. No isolated quad shows backpressure.
     - The figure is taken on an isolated conflict-free bilinear hit with a short header, against the stated total. The interval itself stays held by the RTL's assertions.
     - FIGURE hit_latency_cycles of the workload run on the 1.1 RTL, 10, and the assertions in every run (passes, runs signoff-5 and signoff-6).
