Interface of the TMU
====================

The TMU has five interfaces at the top level `tmu`: the shader request and
result buses, the memory miss and fill ports, the AHB-Lite configuration port,
and the test ports. All core-side ports are timed on `clk`. The AHB port is
timed on `hclk`, which is asynchronous to `clk`. Every valid/ready transfer
takes place in a cycle in which both valid and ready are high at the rising
edge. A valid, once asserted, must stay asserted with its payload unchanged
until the transfer takes place.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============  ====  =====  ==========================================================
port           dir   width  description
=============  ====  =====  ==========================================================
`clk`          in    1      core clock, 1.0 GHz
`rst_n`        in    1      core reset, active low, asynchronous assertion
`hclk`         in    1      fabric clock, 400 MHz, asynchronous to `clk`
`hresetn`      in    1      fabric reset, active low, asynchronous assertion
`scan_en`      in    1      scan shift enable, low in functional mode
`test_mode`    in    1      test mode, low in functional mode
`scan_in`      in    1      scan chain input
`scan_out`     out   1      scan chain output, low in functional mode
=============  ====  =====  ==========================================================

Shader request (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  ==================================================
port                   dir   width  description
=====================  ====  =====  ==================================================
`shd_req_valid`        in    1      request valid
`shd_req_ready`        out   1      request accepted when high with valid
`shd_req_coord`        in    256    pixel p's u at bits [64p+31:64p], v at [64p+63:64p+32], FP32
`shd_req_desc`         in    32     descriptor index
=====================  ====  =====  ==================================================

The pixels of a quad are numbered 0 (x, y), 1 (x+1, y), 2 (x, y+1) and
3 (x+1, y+1). Coordinates are normalized: u = 0 and u = 1 are the left and
right edges of the texture.

Shader result (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  ==================================================
port                   dir   width  description
=====================  ====  =====  ==================================================
`shd_rsp_valid`        out   1      result valid
`shd_rsp_ready`        in    1      result taken when high with valid
`shd_rsp_data`         out   256    pixel p's color at bits [64p+63:64p]: R [15:0], G [31:16], B [47:32], A [63:48] of that field, FP16
=====================  ====  =====  ==================================================

Results leave in request order, one for each accepted request.

Memory miss request (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  ==================================================
port                   dir   width  description
=====================  ====  =====  ==================================================
`mem_req_valid`        out   1      read request valid
`mem_req_ready`        in    1      request taken when high with valid
`mem_req_addr`         out   40     byte address, aligned to the request's size
`mem_req_size`         out   1      0: 32 bytes (two beats), 1: 64 bytes (four beats)
`mem_req_tag`          out   3      request tag, returned with each fill beat
=====================  ====  =====  ==================================================

Tags 0 to 3 are texel line requests and tag 4 is the descriptor request. A tag
is not reused until every beat of its previous request has arrived.

Memory fill (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  ==================================================
port                   dir   width  description
=====================  ====  =====  ==================================================
`mem_fill_valid`       in    1      fill beat valid (no ready: credits bound it)
`mem_fill_tag`         in    3      tag of the request that the beat answers
`mem_fill_data`        in    128    16 bytes; beat b of a request carries bytes 16b to 16b+15
`mem_fill_credit`      out   1      one credit returned in each cycle that it is high
=====================  ====  =====  ==================================================

The memory side may send a beat only while it holds a credit, and spends one
credit on each beat. After a core reset it holds no credit, and the TMU then
returns four credits, one a cycle. Every beat is written on in the cycle after
it arrives, so the fill buffer is a single beat register and the four credits
only bound the beats in flight. The beats of one request arrive in order. Beats of different requests may
interleave. A request is outstanding from the cycle in which memory takes it
until its last beat has arrived. A beat whose tag has no outstanding request is
dropped and counted in FILL_DROPPED, and its credit is returned.

AHB-Lite (east edge)
~~~~~~~~~~~~~~~~~~~~

=================  ====  =====  ==============================================
port               dir   width  description
=================  ====  =====  ==============================================
`ahb_hsel`         in    1      slave select
`ahb_haddr`        in    32     address; bits [7:0] select the register
`ahb_htrans`       in    2      transfer type
`ahb_hwrite`       in    1      write
`ahb_hsize`        in    3      transfer size; only 32-bit transfers are valid
`ahb_hburst`       in    3      burst type, ignored
`ahb_hprot`        in    4      protection, ignored
`ahb_hmastlock`    in    1      locked transfer, ignored
`ahb_hready`       in    1      bus ready (HREADY)
`ahb_hwdata`       in    32     write data
`ahb_hrdata`       out   32     read data
`ahb_hreadyout`    out   1      slave ready (HREADYOUT)
`ahb_hresp`        out   1      response: 0 OKAY, 1 ERROR
=================  ====  =====  ==============================================

Address bits [31:8] are ignored. A transfer other than 32 bits, or to an
offset that is not word-aligned or lies beyond 0x24 (0x28 from release 1.1 on),
gets an ERROR response.
Writes to read-only registers are ignored with an OKAY response.

Registers
---------

=======  ===============  ======  ========  ====================================================================
offset   name             access  domain    description
=======  ===============  ======  ========  ====================================================================
0x00     ID               RO      fabric    0x544D5501
0x04     TEX_BASE_LO      RW      fabric    texture window base, bits [31:6]; bits [5:0] read as 0
0x08     TEX_BASE_HI      RW      fabric    texture window base, bits [39:32] in [7:0]; bits [31:8] read as 0
0x0C     DESC_BASE_LO     RW      fabric    descriptor table base, bits [31:5]; bits [4:0] read as 0
0x10     DESC_BASE_HI     RW      fabric    descriptor table base, bits [39:32] in [7:0]; bits [31:8] read as 0
0x14     COMMAND          WO      core      bit 0 LOAD, bit 1 INVALIDATE, both bits LOAD; reads as 0
0x18     STATUS           RO      fabric    bit 0 BUSY, bit 1 CORE_RESET, bit 2 LOADED
0x1C     FILL_DROPPED     RO      core      fill beats that matched no request, 32-bit count
0x20     QUADS            RO      core      results taken at the port, 32-bit count
0x24     LINE_MISSES      RO      core      line requests taken by memory, 32-bit count
0x28     CONTROL          RW      fabric    bit 0 MIRROR_ENABLE, bits [31:1] read as 0 (release 1.1)
=======  ===============  ======  ========  ====================================================================

The four base registers are shadow copies in the fabric domain. The core works
from its own copies, which only a LOAD command changes. A fabric reset clears
the shadow copies and leaves the core's copies and the core untouched. A LOAD
copies the shadow values held at its COMMAND write, also when a fabric reset
follows.

CONTROL, added in release 1.1, is a shadow register of the same kind. Writes to
bits [31:1] are ignored. A write while BUSY is high gets an ERROR response and
changes nothing, as for a base register. A read returns the shadow value with
an OKAY response, also while BUSY is high and during a core reset. The core
keeps its own MIRROR_ENABLE, which LOAD copies from the shadow together with
the four bases and through the same handshake. A CONTROL write therefore has no
effect on filtering until the next LOAD has finished. INVALIDATE leaves the
core's MIRROR_ENABLE as it is. A core reset clears it, and since the core takes
no request after a core reset until a LOAD has copied CONTROL again, the
cleared value is never seen at the ports.

COMMAND starts a command in the core and sets BUSY, which clears when the core
has finished it. LOAD first stops accepting requests and waits until every
accepted request has returned its result. It then copies all four shadow bases
into the core, clears every line and descriptor valid bit, sets LOADED and
accepts requests again. INVALIDATE does the same without the copy and leaves
LOADED as it was. The drain ends when every unit of the core has been idle for 8
cycles in a row. A request waiting at the port does not count as activity. A
write to COMMAND or to a base register while BUSY is high gets an ERROR
response and changes nothing. BUSY is high from the data phase of a COMMAND
write that starts a command, so a write that BUSY refuses gets ERROR also when
it is pipelined right behind that COMMAND write. A COMMAND write with neither
bit set does nothing and does not set BUSY. The core accepts no request after a
core reset until the first LOAD has finished (LOADED is 0 until then). BUSY
follows the core, so after a fabric reset it still shows a command that the
core is running.

A register of the core domain (COMMAND, FILL_DROPPED, QUADS, LINE_MISSES) is
reached by a handshake into the core. The fabric side toggles a request, whose
register index, write flag, command bits and shadow bases are held until the
answer, and the core toggles its answer back. Each toggle crosses through a
two-stage synchronizer. The data phase is extended with HREADYOUT low until the
core answers, which takes at most 4 `hclk` cycles plus 5 `clk` cycles, or 5 to
6 `hclk` cycles at the nominal clocks. While the core
is in reset (CORE_RESET high) such an access gets an ERROR response at once.
An access whose data phase is under way when `rst_n` falls ends with an ERROR
response unless the core's answer reaches the fabric domain before the reset
does, and the core reset clears whatever the access started.
Fabric-domain registers answer with no wait state, except in the first cycle
after a fabric reset (see Resets).

Resets
------

============  ==========================================  ==============================================
reset         minimum length                              effect
============  ==========================================  ==============================================
`rst_n`       64 `clk` cycles and 8 `hclk` cycles         clears the core, the banks, all valid bits, the fill buffer, credits, counters and the core bases, and from release 1.1 the core's MIRROR_ENABLE
`hresetn`     8 `hclk` cycles and 16 `clk` cycles         clears the AHB slave and the shadow bases, and from release 1.1 CONTROL; the core keeps running
============  ==========================================  ==============================================

Both clocks must run during either reset. A reset may be asserted at any time
and its deassertion may fall in any cycle of either clock.

After the third rising edge of `clk` that follows the fall of `rst_n`, until the reset has
ended and the synchronizer and the bank reset are done, `shd_req_ready`,
`shd_rsp_valid`, `mem_req_valid` and `mem_fill_credit` are low, and fill beats
are ignored. The reset pins reach only their synchronizers, so the outputs
follow the reset after the synchronizer's two stages. The memory partner and
the shader share `rst_n`, so requests and credits outstanding at the reset are
forgotten on both sides. A beat that still arrives after the reset is dropped
and counted. Such a beat may arrive only before memory takes the TMU's first
request after the reset, because a later one can be mistaken for data of a new
request under its tag.

CORE_RESET is the synchronized core reset, synchronized again into `hclk`. It
clears, and core-domain registers answer again, at most 2 `clk` cycles plus 2
`hclk` cycles after `rst_n` rises.

After the third rising edge of `hclk` that follows the fall of `hresetn`, until
the reset has ended, `ahb_hreadyout` is high and `ahb_hresp` is OKAY, and the
AHB slave takes no transfer. The master must drive IDLE while `hresetn` is low,
as AHB-Lite requires. The AHB slave takes a transfer from the first `hclk`
cycle after `hresetn` rises. The synchronizer still holds the slave in reset at
the end of that cycle, so a transfer whose address phase falls in it gets one
wait state more and then takes effect exactly as one a cycle later does. The
core ignores fabric requests from the cycle in which it sees the fabric reset
until the reset has ended, and a command that was in progress completes in the
core with no effect on the fabric side.

A COMMAND write whose data phase is cut by `hresetn` may or may not run.

Conflicting requests
--------------------

====================================================  ================================================
case                                                  outcome
====================================================  ================================================
two banks miss the same line                          one memory request; its beats are written into both banks
two banks miss different lines                        two requests, order free
a fill and a lookup on one set                        the fill write wins; the lookup is reported as a miss and the part is replayed
a descriptor miss behind a hit                        requests are taken in order; the hit waits behind the miss
a descriptor miss with a line fill outstanding        order of the two memory requests is free
AHB access during a core reset                        ERROR for a core-domain register; fabric registers answer
AHB base write during a LOAD                          ERROR, nothing written
AHB CONTROL write during a LOAD (release 1.1)         ERROR, nothing written
fill beat with no outstanding tag                     dropped, counted, credit returned
result not taken (`shd_rsp_ready` low)                results wait in request order; no result is lost
====================================================  ================================================

Descriptor bits of release 1.1
------------------------------

Release 1.1 gives two descriptor bits a meaning. The other fields are listed
in the TMU specification, section Descriptors.

=====  ==========  ====================================================================
bit    field       meaning
=====  ==========  ====================================================================
53     `mirror_u`  mirrored repeat along u when `clamp_u` is 0 and MIRROR_ENABLE is 1
54     `mirror_v`  mirrored repeat along v when `clamp_v` is 0 and MIRROR_ENABLE is 1
=====  ==========  ====================================================================

Both bits are ignored while the core's MIRROR_ENABLE is 0, so every 1.0
descriptor then gives its 1.0 results, whatever these bits hold.

Bank partition ports
--------------------

The bank `tmu_bank` takes one part of a tap group a cycle and returns it a
fixed 7 cycles later. All inputs are registered inside the bank, except the
set index, which the tag memory samples directly. `T` is the parameter
`TEXELS_PER_BANK`.

==========================  ====  ========  ==============================================
port                        dir   width     description
==========================  ====  ========  ==============================================
`clk`                       in    1         gated core clock
`rst_n`                     in    1         synchronous reset, active low, already synchronized
`tap_valid`                 in    1         a part arrives
`tap_head`                  in    1         the part is the oldest not yet retired
`tap_flush`                 in    1         clear every valid bit
`tap_set`                   in    5         set index: line offset bits [4:0]
`tap_tag`                   in    23        tag: line offset bits [27:5]
`tap_format`                in    3         texture format
`tap_word`                  in    4         word address in data macro m at bits [2m+1:2m]
`tap_lane_valid`            in    T         lane holds a tap
`tap_lane_macro`            in    T         data macro of the lane's texel word
`tap_lane_texel`            in    4*T       texel select within the word or block
`tap_lane_weight`           in    9*T       bilinear weight, 0 to 256
`ret_valid`                 out   1         a part returns
`ret_miss`                  out   1         the part missed in this bank
`ret_data`                  out   64*T      lane l: R, G, B, A weighted texels, 16 bits each, at [64l+63:64l]
`miss_valid`                out   1         line request
`miss_ready`                in    1         line request taken
`miss_line`                 out   28        line offset within the texture window
`fill_valid`                in    1         fill beat for this bank's outstanding line
`fill_beat`                 in    2         beat number
`fill_data`                 in    128       beat data
`scan_en`                   in    1         scan shift enable
`scan_in`                   in    1         scan chain input
`scan_out`                  out   1         scan chain output
==========================  ====  ========  ==============================================
