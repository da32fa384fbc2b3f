synth-1: first synthesis of both levels
=======================================

The first synthesis of the full RTL (RTL of commit 5e1f96d, synthesis script
without clock gating) was run at SS with LVT, RVT and SLVT libraries, at 8
threads.

============================  ===========  ===========
figure                        tmu_bank     tmu
============================  ===========  ===========
cells, macros apart           14,942       104,164
flip-flops                    1,726        16,667
cells the kit update bans     0            0
SLVT share                    5.3%         11.9%
============================  ===========  ===========

The bank came in under its planned 22,000 cells at the largest accepted
`TEXELS_PER_BANK` (4), so T stays 4. Nothing was added to reach the size.

The top came in five times over its planned 20,000 cells and over the 60,000
that the size check allows. Counting cells by the names of their flip-flops
and by unit synthesis showed where they are:

=========================  =======  ===========================================
unit                       cells    cause
=========================  =======  ===========================================
footprint and sequencer    22,549   enable multiplexers on 3,467 flip-flops
FP16 converter             19,015   16 parallel 16 x 17 multipliers
tap address generator      10,960   16 taps a group
quad slots                 8,657    32 x 64 flip-flops with enables
accumulators and buffer    ~14,000  16 mip-weight multipliers, 10-entry buffer
=========================  =======  ===========================================

Every flip-flop maps to DFFHQN and an inverter (19,986 inverters), because the
scan flop has only QN, and an enable adds an AO32 (15,561 of them).

Fixes that followed, each bit-exact and re-tested by the unit benches and the
top-level testbench:

- the converter shares four multipliers for ratios that are not powers of two
  (19,015 to 12,192 cells);
- the front end aligns mantissas on entry and drops three stages (22,549 to
  20,421);
- the converter stalls, so the result buffer has two entries instead of ten
  (accumulators 32,869 to 28,977);
- synthesis turns register enables into ICGx2 clock gates (a trial on the
  top: 105,252 to 81,952 cells).

The top is still over its planned size; `tmu:size` stands in signoff/pending
with the figure of the latest run.
