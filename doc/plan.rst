TMU specification
=================

The TMU filters texels for one shader core of a discrete GPU. It takes one quad
request a cycle, finds the quad's footprint and level of detail, expands it into
weighted taps, fetches the taps from a four-bank texel cache and returns four
filtered RGBA colors in FP16. It is built in ASAP7 at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C) as one top level, `tmu`, and one hardened bank partition,
`tmu_bank`, which is placed four times.

The ports and registers are given in the interface specification (TMU
interface). This document gives the function exactly enough for a reference
model to be bit-exact at the ports, and the implementation plan.

Pipeline
--------

===================  =========  ====================================================================
unit                 level      function
===================  =========  ====================================================================
request input        top        skid buffer on the request, descriptor cache lookup and fill
footprint            top        FP32 to fixed point, derivatives, anisotropy ratio, LOD and levels
probe sequencer      top        writes a quad's tap queue entries and its quad slot
tap queue            top        128 entries of 128 bits in two register-file macros, also the replay buffer
tap expander         top        turns a tap group into 16 taps with line offsets, texel selects and weights
conflict scheduler   top        splits each group into parts and sends each bank its taps
bank                 partition  tag lookup, data read, format decode, weight multiply
accumulators         top        sum each pixel's weighted texels over all parts, apply mip weight and 1/N
result converter     top        normalizes to FP16 and holds two results in a skid buffer
miss and fill        top        merges misses onto the memory request port, routes fill beats, grants credits
AHB slave            fabric     registers, commands and counters, with its crossings into the core
===================  =========  ====================================================================

A request is accepted when the descriptor that it names is in the descriptor
cache. The footprint unit computes the level of detail and the anisotropy of
the quad. The probe sequencer takes a quad slot, which holds the descriptor
fields and the quad's level information until the quad's result leaves, and
writes the quad's entries into the tap queue. The tap expander reads one entry
a cycle and produces one tap group a cycle for a bilinear quad, and one every
cycle for each level of each probe otherwise. A bilinear quad has one group, a
trilinear quad two, and an N:1 anisotropic quad 2N. The scheduler issues each
group to the four banks in one part when it has no conflict, so a quad without
conflicts takes one cycle per group.

Texture coordinates
-------------------

The descriptor gives the level-0 size as `log_width` and `log_height` (0 to 12),
so W = 2^log_width and H = 2^log_height. All coordinates below are fixed point
in level-0 texel units with 8 fraction bits.

Conversion
~~~~~~~~~~

For each pixel p the FP32 u is converted to

    X = floor(u * 2^(log_width + 8))

computed exactly from the FP32 value and saturated to the signed 24-bit range
[-2^23, 2^23 - 1]. A NaN gives 0, +Inf the largest and -Inf the smallest value.
Y is formed from v and `log_height` in the same way.

The derivatives are taken from these saturated values:

    dux = X1 - X0,  dvx = Y1 - Y0,  duy = X2 - X0,  dvy = Y2 - Y0

Each pixel's coordinate is then reduced for its wrap mode:

- repeat: Xr = X mod 2^(log_width + 8), in [0, W * 256);
- clamp: Xr = X saturated to the signed 22-bit range [-2^21, 2^21 - 1].

Release 1.1 adds mirrored repeat as a third mode (section Release 1.1:
mirrored repeat).

Level of detail
~~~~~~~~~~~~~~~

    len_x = max(|dux|, |dvx|)      len_y = max(|duy|, |dvy|)
    p_max = max(len_x, len_y)      p_min = min(len_x, len_y)

The anisotropy ratio N is 1 unless the descriptor's filter is anisotropic. Then
N is the smallest n in 1 to `max_aniso` with n * p_min >= p_max, or `max_aniso`
when there is none (so p_min = 0 gives `max_aniso` when p_max > 0, and p_max = 0
gives 1).

The approximate logarithm of a positive value x with 8 fraction bits is

    log2a(x) = (m - 8) * 256 + f

where m is the bit position of the leading one of x (bit 0 is the least
significant) and f is the 8 bits of x just below the leading one, zero-filled
where x has fewer. The result has 8 fraction bits. The level of detail, with 8
fraction bits, is

    lambda = log2a(p_max) - log2a(N * 256) + 16 * lod_bias

where `lod_bias` is the descriptor's signed 4.4 value. When p_max is 0, lambda
is taken as -infinity. Let maxlev = `levels` - 1.

===========  ==========================================  ================================================
filter       levels used                                 mip weights
===========  ==========================================  ================================================
bilinear     L = clamp(floor((lambda + 128) / 256), 0,   one group, weight 256
             maxlev)
trilinear    L = floor(lambda / 256) and f = lambda mod  two groups: L with weight 256 - f, and
             256; L = 0, f = 0 when lambda < 0;          min(L + 1, maxlev) with weight f
             L = maxlev, f = 0 when L >= maxlev
anisotropic  as trilinear                                2N groups: each probe at both levels
===========  ==========================================  ================================================

Probes
~~~~~~

The major axis is d = (dux, dvx) when len_x >= len_y, else d = (duy, dvy). The
probe step is

    s = floor(d * R(N) / 2^16),   R(N) = floor(2^16 / N + 1/2)

for each component, and probe k of N (k = 0 to N - 1) is offset by

    o_k = floor((2k + 1 - N) * s / 2)

Probe 0's positions are P_p = Xr_p + o_0, saturated to 22 bits signed, and the
offset of probe k from probe 0 is Delta_k = k * s (24 bits signed, saturated).

Taps
~~~~

For a group at level l of a quad whose finer level is L, pixel p of probe k is
sampled at

    Xl = (P_p >> l) + (Delta_k >> l)

where >> is an arithmetic shift (floor). With Xc = Xl - 128, the tap column is
x0 = Xc >> 8 and the fraction is fu = Xc mod 256. The row y0 and fraction fv
come from Y likewise. The four taps are (x0, y0), (x0 + 1, y0), (x0, y0 + 1) and
(x0 + 1, y0 + 1).

Each tap goes to the bank given by the parity of its coordinates before wrap or
clamp: bank = (x mod 2) + 2 (y mod 2). A pixel's four taps are therefore always
in four different banks, and lane j of every bank carries pixel j at T = 4.

The level size is wl = max(1, W >> l) and hl = max(1, H >> l). Repeat reduces a
coordinate modulo wl. Clamp limits it to [0, wl - 1]. The fold of mirrored
repeat is given in section Release 1.1: mirrored repeat.

Bilinear weights
~~~~~~~~~~~~~~~~

With a = 256 - fu and b = fu, the weights are

    w(x0, y0)     = (a * (256 - fv) + 128) >> 8      w(x0, y0 + 1)     = a - w(x0, y0)
    w(x0 + 1, y0) = (b * (256 - fv) + 128) >> 8      w(x0 + 1, y0 + 1) = b - w(x0 + 1, y0)

so the four weights of a pixel always sum to exactly 256.

Release 1.1: mirrored repeat
----------------------------

Release 1.1 adds mirrored repeat as a third wrap mode. Along a mirrored axis
every second copy of the texture is reflected, so the columns of a level of
width wl run 0, 1, ..., wl - 1, wl - 1, ..., 1, 0 with a period of 2 wl, on
both sides of zero. Clamp and repeat are unchanged from release 1.0.

Selection
~~~~~~~~~

The mode of u is selected by the 1.0 bit `clamp_u` and by bit 53, `mirror_u`,
and the mode of v by `clamp_v` and bit 54, `mirror_v`. Release 1.0 ignores
bits 53 and 54, and its software may leave any value there, so the two bits
act only while the core's copy of MIRROR_ENABLE is 1. MIRROR_ENABLE is bit 0
of the CONTROL register and reaches the core only with a LOAD (Interface of
the TMU, section Registers).

=========  ==========  =============  ===============
`clamp_u`  `mirror_u`  MIRROR_ENABLE  wrap mode of u
=========  ==========  =============  ===============
1          any         any            clamp to edge
0          1           1              mirrored repeat
0          1           0              repeat
0          0           any            repeat
=========  ==========  =============  ===============

With MIRROR_ENABLE at 0 every descriptor gives exactly its 1.0 results.

Front end
~~~~~~~~~

A mirrored coordinate is reduced to

    Xr = the low log_width + 9 bits of X, read as a two's complement number

which is sign-extended to the 22 bits of the position. Xr lies in
[-W * 256, W * 256) and differs from X by a multiple of the period 2W * 256.
Y is reduced with `log_height` in the same way.

The signed range keeps room for the probe offsets, because P_p = Xr_p + o_0
saturates at 22 bits. At log_width 12 a repeat position is below 2^20, so
offsets of up to 2^20 reach at most 2^21 - 1. A signed mirror position is
at most 2^20 in magnitude and leaves the same room in both directions. A mirror
position held in [0, 2W * 256) would saturate near the seam: X = 2,096,952
with o_0 = +384 (a 4:1 quad whose major axis is -1024 along u) gives P =
2,097,151, where the signed form gives 184 and probe 0 reads columns 0 and 1
with fu = 56.

Taps
~~~~

The tap column x is computed from P and Delta exactly as in release 1.0,
before any wrap. At level l a mirrored axis maps it to

    x' = x mod 2wl, with 0 <= x' < 2wl

    column = x' when x' < wl, else 2wl - 1 - x'

Rows are folded with hl in the same way. Since Xr and X differ by a multiple
of 2W * 256, every level folds exactly as it would from X itself.

Unchanged
~~~~~~~~~

Derivatives, level of detail, anisotropy, probe steps and offsets, weights,
tap queue entries and the memory layout are as in release 1.0. The bank
still comes from the parity of the tap coordinates before the fold, so at a
seam two taps of one pixel can name the same texel from two banks, as they
can under clamp (x0 = -1 and x0 + 1 = 0 both read column 0). A group whose
taps need more than one line in a bank, or two words of one data macro, is
split as in release 1.0, and conflict-free mirror quads keep the stated rates
of one cycle per group. The fold lies in the tap address path ahead of the
scheduler, so the hit latency stays 10 cycles.

Memory layout
-------------

A texture lies in the 16 GiB texture window whose base is the core's texture
base. Addresses in the window are line offsets of 28 bits, each line 64 bytes.
The memory address of line offset n is base + 64 n, modulo 2^40.

Levels are stored one after another from the descriptor's `base_line`. Each
level is an array of lines in row-major order. A line covers a tile of texels
whose shape depends on the format:

=======  ==============  ===========  ===========  =====================================
format   code            block        line tile    line contents
=======  ==============  ===========  ===========  =====================================
RGBA8    0               texel, 4 B   4 x 4        16 texels grouped by parity
BC1      1               8 B          16 x 8       4 x 2 blocks
BC3      2               16 B         8 x 8        2 x 2 blocks
BC4      3               8 B          16 x 8       4 x 2 blocks
BC5      4               16 B         8 x 8        2 x 2 blocks
=======  ==============  ===========  ===========  =====================================

With tile width tw and height th, level l has cl = max(1, wl / tw) columns and
rl = max(1, hl / th) rows of lines. Its first line is base_line + O_l with
O_0 = 0 and O_(l+1) = O_l + cl * rl. The line holding texel (x, y) is
O_l + (y / th) * cl + (x / tw) from the level's first line, and the texel's
place in the tile is ix = x mod tw, iy = y mod th. Line offsets are taken
modulo 2^28, so a texture that runs past the end of the window continues at
its start.

A line is eight 64-bit words, w = 0 to 7, where word w holds bytes 8w to 8w + 7.
Within a line:

- RGBA8: parity class c = (ix mod 2) + 2 (iy mod 2) and index q = (ix / 2) +
  2 (iy / 2) put the texel's four bytes (R, G, B, A) at byte 16c + 4q, so it is in
  word 2c + q / 2, half q mod 2 (half 0 is the lower 32 bits).
- BC1 and BC4: block (bx, by) = (ix / 4, iy / 4) is word 4 by + bx.
- BC3 and BC5: block k = 2 (iy / 4) + (ix / 4) has its first half (BC3 alpha or
  BC5 red) in word 2k and its second half (BC3 color or BC5 green) in word 2k + 1.

A bank keeps the words of each line in two data macros: word w is in macro
m(w) = (w xor (w >> 2)) mod 2 at word index w >> 1 of the line. So the two words
of a fill beat always go to different macros, and for every format the two
words that one block or one RGBA8 parity class needs are in different macros.

Formats
~~~~~~~

Every format decodes to four 8-bit unsigned normalized channels.

- RGBA8: the four bytes in order R, G, B, A.
- BC1: colors c0 and c1 are the 16-bit words at bytes 0 and 2 (R in bits 15:11,
  G in 10:5, B in 4:0), expanded to 8 bits by repeating their top bits
  (r8 = (r5 << 3) | (r5 >> 2), g8 = (g6 << 2) | (g6 >> 4)). The 2-bit index of
  texel t = 4 (iy mod 4) + (ix mod 4) is bits 2t + 33 : 2t + 32. When c0 > c1 as
  16-bit numbers, the palette is c0, c1, (2 c0 + c1) / 3, (c0 + 2 c1) / 3 with
  alpha 255, computed on the expanded 8-bit channels. Otherwise it is c0, c1, (c0 + c1) / 2 with alpha 255, and index 3
  gives black with alpha 0. Divisions are per channel and truncate.
- BC4 (one channel): a0 and a1 are bytes 0 and 1, and the 3-bit index of texel
  t is bits 3t + 18 : 3t + 16. When a0 > a1 the values are a0, a1 and
  ((8 - i) a0 + (i - 1) a1) / 7 for index i = 2 to 7. Otherwise they are a0, a1,
  ((6 - i) a0 + (i - 1) a1) / 5 for i = 2 to 5, then 0 and 255. Divisions
  truncate. BC4 returns (R, 0, 0, 255).
- BC3: the first half is BC4-coded alpha, the second half BC1-coded color that
  is always read in four-color mode. It returns (R, G, B, alpha).
- BC5: two BC4 halves give R and G. It returns (R, G, 0, 255).

Filtering
---------

A bank multiplies each texel channel t (0 to 255) by its tap's bilinear weight
w (0 to 256) and returns the 16-bit product. For each part, the accumulators add
the products of a pixel's taps in all four banks and multiply the sum by the
group's mip weight m:

    acc[p][c] += m * (sum over the part's taps of pixel p: w * t)

The accumulator is 32 bits and cleared at the start of each quad. Over a quad the
mip weights of each probe sum to 256 and each pixel's bilinear weights to 256, so
acc is at most 255 * 65536 * N.

The result channel approximates acc / (255 * 65536 * N) in FP16, and the
following steps define it:

1. If acc = 0 the result is +0.
2. Let e be the bit position of acc's leading one. The 16-bit mantissa is
   a = acc >> (e - 15) when e >= 15, else acc << (15 - e). Bits shifted out are
   dropped.
3. C(N) = floor(2^(16 + z) / (255 N) + 1/2), where z is the smallest integer that
   makes C(N) at least 2^16. The product r = a * C(N) has 33 bits at most.
4. The value is r * 2^(e - 47 - z). It is rounded from the full r to the
   nearest FP16 value, subnormals included, ties to even. A rounded value below
   2^-14 then gives +0, so the result has no subnormals. The value never
   exceeds 1.0.

A nonzero result lies within one FP16 ulp of the quotient but is not always
the nearest FP16 value. A flat texel value of 239, for example, gives 0x3B7F at
N = 1 and 0x3B80 at N = 5 and N = 10.

Descriptors
-----------

A descriptor is 32 bytes at the descriptor table base plus 32 times the index,
modulo 2^40. Bytes are little-endian, so bit i of the descriptor is bit i mod 8
of byte i / 8.

=========  ===============  ===============================================================
bits       field            meaning
=========  ===============  ===============================================================
27:0       `base_line`      line offset of level 0's first line in the texture window
30:28      `format`         0 RGBA8, 1 BC1, 2 BC3, 3 BC4, 4 BC5; 5 to 7 read as RGBA8
35:32      `log_width`      0 to 12; larger values read as 12
39:36      `log_height`     0 to 12; larger values read as 12
43:40      `levels`         1 to 13 mip levels; 0 reads as 1, larger values as 13
44         `clamp_u`        0 repeat, 1 clamp to edge
45         `clamp_v`        0 repeat, 1 clamp to edge
47:46      `filter`         0 bilinear, 1 trilinear, 2 anisotropic, 3 reads as anisotropic
52:48      `max_aniso`      1 to 16; 0 reads as 1, larger values as 16
63:56      `lod_bias`       signed, 4 integer and 4 fraction bits
255:64     reserved         ignored
=========  ===============  ===============================================================

Release 1.1 gives bits 53 and 54 a meaning (section Release 1.1: mirrored
repeat, and Interface of the TMU, section Descriptor bits of release 1.1).

Tap queue entries
-----------------

The tap queue holds the quad's entries in order. The first entry of a quad
holds probe 0's positions at its finer level L: H_p = P_p >> L for each pixel,
as 22-bit signed values. A quad's slot holds L, f, N, the filter and the
descriptor fields. Entry kinds (bits 1:0):

=====  ================  ===================================================================================
kind   name              contents
=====  ================  ===================================================================================
0      short header      [23:2] H_0.x, [45:24] H_0.y, then for p = 1 to 3 the 12-bit signed D_p.x and D_p.y
                         = H_p - H_0 at [57+24(p-1):46+24(p-1)] and [69+24(p-1):58+24(p-1)], [122:118] slot,
                         [123] last entry of the quad, [127:124] zero
1      long header       [23:2] H_0.x, [45:24] H_0.y, [67:46] H_1.x, [89:68] H_1.y, [94:90] slot, [95] last,
                         [127:96] zero
2      long extension    [23:2] H_2.x, [45:24] H_2.y, [67:46] H_3.x, [89:68] H_3.y, [94:90] slot, [95] last,
                         [127:96] zero
3      probe             [25:2] Delta_k.x, [49:26] Delta_k.y, [54:50] slot, [55] last, [127:56] zero
=====  ================  ===================================================================================

A quad is written as a short header when every D_p fits in 12 bits, else as a
long header and its extension. An anisotropic quad then has N - 1 probe entries
for probes 1 to N - 1. The expander turns a header into the groups of probe 0
and each probe entry into the groups of its probe, so a quad of G groups takes
G cycles when its header is short.

Miss handling and replay
------------------------

The bank pipeline has a fixed latency and never stalls. Each part carries a head
flag, which the scheduler sets only on the oldest part not yet retired: a part
is issued as head when no older part is in flight between the scheduler's
output register and the accumulator sum. A bank
that misses on a head part requests the line, with one outstanding fill a bank.
A miss on any other part requests nothing. Either way the bank returns its share
of the part marked as missed. A fill write into a data or tag macro takes the
macro from a lookup in the same cycle, and that lookup is marked as missed.

On a head miss the bank chooses the least recently used way of the set, clears
its valid bit and requests the line. The fill's four beats are written into the
data macros as they arrive, and the tag and valid bit are written with the last.
A lookup that hits makes its way the most recently used.

The accumulators retire parts in order and add the parts that hit. On the first
missed part they drop it and every later part in flight, and the scheduler
rewinds to that part. The expander reads the quad's header again, then the
missed part's probe entry, and the scheduler reissues the group from the missed
part once the banks have no fill outstanding and no part is in flight. The
taps of the group that have already retired are left out when the group is
split again, so every tap is added exactly once. Parts are told apart from
those of before a rewind by an epoch bit. The replayed part is then the
head, its lines have all been filled and nothing allocates between the fills
and its lookup, so it hits and retires. A part needs at most one line a bank, so
two ways always hold it.

The queue has write, issue and retire pointers. All entries of a quad are freed
together when its last part retires, so its header is still in the queue when
a later group of the quad is replayed. The queue must therefore hold every
entry of the largest quad (17 at 16:1 with a long header). Quad slots are taken
and freed in circular order, so slot order is request order. A slot is freed
when its quad's last part retires.

The result skid buffer has two entries, and the converter's six stages stop
together while it is full. The accumulators count the results in the converter
and in the buffer, and when those eight places are all taken as a quad's last
part arrives, they treat that part as missed and the scheduler rewinds to it,
so results are never lost and leave in request order. The part's products are
not added until it is replayed. A converted result for a ratio that is not a
power of two is held until the one before it has advanced four stages, which
its shared multipliers need.

A group conflicts in a bank when its four taps there need more than one line, or
two different words of one data macro. The scheduler then splits the group into
parts. Part 0 takes, in each bank, the lowest-numbered lane's tap, and every
other tap of that bank in the same line whose word is the one already chosen for
its macro or whose macro has no word yet. Later parts repeat this with the taps
that are left. The group needs as many parts as its most divided bank. At T < 4
each part is further cut into beats of at most T taps a bank, in lane order,
and the expander sends at most one group every 4 / T cycles. The scheduler
holds one group while it splits it, so a group that needs more than one part
stops the groups behind it, which are sent again after it: a conflicting
group costs about 7 cycles in a stream. Only conflict-free groups run at the
full rate.

Hit latency
-----------

The scheduler's output register is edge 0.

=====  ===============================================================
edge   loaded
=====  ===============================================================
1      bank input registers; the tag macro samples the set index
2      hit and way compare done, data macros sample the word address
3      data words at the data macro outputs
4      texel select and format decode, first half
5      format decode, second half
6      weight multiply
7      bank output register
8      accumulator input register
9      sum of the part's products for each pixel and channel
10     accumulate, times the group's mip weight
=====  ===============================================================

The hit latency is 10 cycles, the most allowed. Assertions hold it in every
bench run. In the core each bank's return comes exactly 7 cycles after its
part, and in the accumulators a retired part reaches the sum stage in the
next cycle. The accumulate waits only while the converter holds the last
total, which happens under result backpressure, or when two totals of a ratio
that is not a power of two come closer than the converter's multipliers
allow. A hit in flight then takes more than 10 cycles, so the figure holds
for a pipeline that is not held from the result side.

At the ports, an isolated bilinear hit whose quad takes a short header and
meets no conflict returns its result 32 cycles after its request transfer:
32 edges from the edge that takes the request to the edge that raises
`shd_rsp_valid`. The 10 edges above sit between two fixed runs of stages:

=========  =====================================================================
edges      loaded
=========  =====================================================================
-15        request input skid entry, descriptor cache read (the request edge)
-14        request input output register
-13 to -7  front end stages r0, r1, r2, r3, r4, f and e
-6, -5     tap queue write and read
-4         expander output register
-3 to -1   address generator stages ra, rb and out
0          scheduler output register
11 to 16   converter stages r1 to r5 and its output register
17         result buffer output register (`shd_rsp_valid` rises)
=========  =====================================================================

From release 1.1 the testbench measures that isolated hit at the ports and
prints the figure `hit_latency_cycles` as its latency less 15 and less 7.
A long header, a trilinear group or result backpressure adds cycles outside
the 10, so only such a quad gives the figure, and the assertions hold the 10
in every run.

Clocks, resets and modes
------------------------

==============  ======  =======  =============================================
clock           port    period   domain
==============  ======  =======  =============================================
core            `clk`   1.0 ns   everything but the AHB slave
fabric          `hclk`  2.5 ns   AHB slave, asynchronous to `clk`
==============  ======  =======  =============================================

Setup uncertainty is 30 ps on `clk` and 80 ps on `hclk`, and hold uncertainty
8 ps on both. `rst_n` and `hresetn` are asynchronous inputs, each synchronized in
its own domain by a two-stage synchronizer. Every flop has a synchronous reset
or none, because no ASAP7 scan flop has an asynchronous reset. Each synchronized
reset is synchronized again into the other domain. In test mode the
synchronizers are bypassed, so that the reset pins drive the resets directly.

The modes are `func` and `shift`. In `shift` both clocks run at 100 MHz with
`scan_en` and `test_mode` high.

Clock gating
~~~~~~~~~~~~

Each bank's clock comes from one clock gate at the top beside the bank's clock
pin. Its enable is on while the bank has a part in flight or a fill outstanding,
while the core is in reset and for 16 cycles after, and for 16 cycles after any
tap or fill beat. Its test enable is `scan_en`, so the banks shift in scan.
Finer gates inside each level come from synthesis.

Sizing parameter
----------------

`TEXELS_PER_BANK` (T) is the number of taps that a bank weights in a cycle. It
is 4 as planned, and 2 to 4 is accepted. The throughput figures scale with it.
It was to be set after the first synthesis so that a bank comes nearest 22,000
cells and the top nearest 20,000, with the macros counted apart.

The first synthesis of the bank gave 14,942 cells at T = 4, so no value in the
range comes nearer 22,000 and T stays 4. The top does not depend on T. Its
first synthesis gave 104,164 cells, five times the plan's estimate, because
16 taps and 16 channels a cycle need 16 line-offset adders, 16 weight
multipliers and a 16-channel converter. A converter that shares its multipliers
for ratios that are not powers of two, a stallable converter in place of a
deep result buffer and clock gates in place of enable multiplexers brought it
down (see the run records). T = 3 can never meet the rate goals, because four
taps a bank then take two beats.

The planned sizes were corrected from these first syntheses at T = 4. A bank
is planned at about 15,000 cells and the top at about 77,000, and the size
limits allow twice that (30,000 and 154,000). The whole unit is about 137,000
cells in synthesis, four banks and the top, against the 108,000 first
estimated.

Floorplan
---------

The bank's height comes from its column of two data macros: 2 x 42 um plus a
2 um halo is 86 um, or 160 row pairs of 0.54 um. A copy mirrored about the x
axis keeps its M4 pins on the top's tracks only when the count of row pairs is
2 more than a multiple of 4, so the bank has 162 row pairs and is 87.48 um
tall. Its width gives the standard cells 54% of the core less the macros and
their halos: 1,866.9 um2 of cells at 54% plus 1,760.4 um2 blocked, over
87.48 um, is a core of 59.832 um. A strip of 1.08 um east of the core holds
the pins, so the bank is 60.912 x 87.48 um.

The data macros sit flush on the bank's outer (west) edge, turned MY so that
their pins face the logic. The tag macro is on the east edge just north of the
pin band, where the taps arrive. All pins are on M4 on the east edge, in its
southern 65%, which is the middle of the die for the copies.

The two bank rows and the channel between them are 2 x 87.48 + 11.88 =
186.84 um tall. A square die of that height would leave a spine of about
65 um, which the top's cells would fill past 100%. The spine is therefore
widened until the top's starting utilization is 50%. With the netlist of
run top-route-1 that gives a die of 214.38 um square (45,958.8 um2) with a
spine of 92.556 um, and the outline is frozen at that side: a netlist that
no longer fits it at 50% stops the floorplan. The banks are centred on the
channel, which leaves 13.77 um of top logic north and south of them. The last
6 um of each of these strips beside the spine is kept free of cells in
global placement, because the strips reach the spine only over horizontal
tracks, which overflowed there. The copies are placed R0 (u_bank0, north west), MY (u_bank1, north east), MX
(u_bank2, south west) and R180 (u_bank3, south east), on whole row pairs.

In the spine the descriptor macro is at the north end and the two tap-queue
macros 12 um below it. Shader pins are on the north edge, memory and test pins
on the south edge, and AHB pins at the east end of the channel. Each bank's
clock gate is fixed about 3 um from the bank's clock pin.

Power grid
~~~~~~~~~~

Both levels have M1 and M2 rails, M5 stripes (0.12 um every 5.4 um) and M6
stripes (0.288 um every 5.4 um). The bank's supply pins are its M6 stripes.
The top adds M7 straps of 0.544 um every 5.4 um, which join the banks' M6
pins, and M8 and M9 straps of 1.7 um every 5.4 um. M8 and M9 carry no signal,
so each strap pair fills the pitch: wide metal on a long parallel run needs
1.0 um of spacing, and a strap of 1.805 um or wider would need two cuts to
every via from below. Every memory gets M5 stripes of its own every 1.35 um,
tied to M6, because the core's pitch leaves a narrow macro one or two
stripes of each supply.

The supply is taken from bumps over M9, on a 40 um grid for each rail with
the VSS grid shifted by 20 um in x and y, the first VDD bump at (17.19,
17.19) um, and a 16 um pad each (25 bumps a rail). Static IR drop is 3% a
rail, shared out as 1% inside a bank and 2% at the top, since the drops
add.

The bank's ports are budgeted at 150 ps in and out: the top register's
clock-to-output (about 50 ps), 60 um of wire with one buffer (about 40 ps) and
30 ps of skew between the trees, with the 5% derate.

Memories
--------

============================  ======================  =====  ======
use                           macro                   count  level
============================  ======================  =====  ======
texel data, 4 KB a bank       fakeram_256x64          8      bank
tags, 32 sets of two ways     fakeram_32x46           4      bank
descriptor cache              fakeram7_64x256         1      top
tap queue                     fakeregfile_128x64      2      top
============================  ======================  =====  ======

Each macro sits behind a wrapper module. The kit ships only typical timing views
for these macros, so timing that rests on them is an estimate, and sign-off
derates them by 10%.

A tag word holds two ways of 23 bits, way 0 in bits 22:0. The valid and LRU bits
are flops. Data macro word address is {set, way, word index}. The descriptor
cache word holds the descriptor's low 64 bits and the index's upper 26 bits as
its tag in bits 89:64. Its valid bits are flops.

Release 1.2: power recovery of the top
--------------------------------------

Release 1.2 takes back standard-cell power and cells of the routed 1.1 top
that its final layout does not need, as an ECO on that layout. Function,
pins, outline, power grid and clock tree stay those of 1.1, and the released
ECO bank stays the macro. Every target of the earlier sections holds on the
1.2 build at every level, in both modes at every corner, and its SLVT share
stays at or below 1.1's 9.8%.

The release's own targets come from the classification of the 1.1 top (run
recovery-class-1). Its own standard cells take 45.83 mW in the full-load
window (sign-off's ``power_mw`` less ``macro_power_mw``), and it has 110,768
placed cells other than fill and taps. Of these, 8,669 are hold buffers from
seven repairs, which take 0.99 mW in all. The recovery can take back, within
its margins (hold at FF at least 10 ps in both modes and setup at SS at
least 20 ps on every changed path, on the ECO rounds' timer):

======================================================  =====  ========
step                                                    cells  estimate
======================================================  =====  ========
hold buffers taken out, one an endpoint fan-in a batch  4,804  0.42 mW
cells sized down, with 40 ps of setup or more at SS     6,421  0.76 mW
cells moved to RVT at the same size                     7,441  0.43 mW
total                                                          1.61 mW
======================================================  =====  ========

A removed buffer saves its internal and leakage power only, because its
output wire is still switched by the driver. The sizing estimate scales each
cell's measured internal and leakage power by the ratio of the new cell's
mean table values to the old one's in the typical library, and leaves out
the smaller input capacitance that the driver sees.

The estimate is over 1.0 mW, so the recovery is released. Its targets are:

- The top's standard-cell power in the full-load window is at most 44.8 mW,
  so at least 1.0 mW is taken back. That is 62% of the estimate, which leaves
  room for the buffers that the rounds and the router put back and for the
  coarse power model of sizing.
- The top has at most 108,000 placed cells. The rounds may put back about
  0.4 buffers for each rerouted net, as the 1.0 ECO did (166 on 407 nets),
  so 4,804 removals leave 110,768 - 4,804 + 1,922 = 107,886 cells.

The clock tree (10.52 mW) and its gates (1.28 mW) are outside the recovery,
since a change there moves hold at every flop. The top's 14,735 flops stay as
they are: all but 126 are already the smallest scan flop, and the sizing
step keeps every flop to leave the tree's loads unchanged.
