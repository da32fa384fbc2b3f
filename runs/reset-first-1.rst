Transfers in the first hclk cycle after a fabric reset (run reset-first-1)
=========================================================================

An AHB-Lite master that shares `hresetn` may start its first transfer in the
cycle after the first rising edge of `hclk` that sees the reset high. In the
1.0 RTL and in the 1.1 patch such a transfer was answered OKAY with no wait
state and lost: a base write read back 0, an INVALIDATE never ran, and a
QUADS read returned the previous core-domain answer. Reads of ID and STATUS
returned correct data, which is why the bench's first reads after a fabric
reset passed.

Cause
-----

The AHB slave takes its reset from the fabric reset's two-stage synchronizer
(`u_reset_fabric`), which releases it two edges after the pin. At the edge
that samples the master's first address phase the slave was still in reset:
it stayed in READY with HREADYOUT high and did not raise its write strobe or
toggle the core handshake. Only the data-phase register index, which has no
reset, loaded, so the read mux answered.

Fix
---

The synchronizer stays as it is, because `hresetn` is an asynchronous input
and sign-off's crossing rule for it wants a two-flop chain whose first stage
feeds only the second. While the synchronized reset is still on, an address
phase on the bus now drives HREADYOUT low in its data phase, and its index,
write flag and decode are held (`held`, `data_mapped`, with the existing
`data_index` and `data_write`). In the next cycle the slave is out of reset
and answers the held transfer as it would answer one sampled then. The slave
gains two flops. A fabric register then takes one wait state in that cycle and
a core register 6 to 7 in place of 5 to 6.

The slave drives HREADYOUT low in reset only for a transfer on the bus. While
`hresetn` is low the master drives IDLE, as AHB-Lite requires, so the slave
stays ready through the reset. The new flop is loaded from the bus in every
reset cycle, so it starts known in the reset-from-X simulation.

The other ports and crossings whose reset ends after their partner's were read
in the RTL for the same pattern:

- Request port: `shd_req_ready` is low until the core reset has ended and the
  first LOAD has finished, so a request that the shader presents in the first
  cycle waits.
- Memory request and result ports: the TMU is the sender.
- Fill port: memory sends a beat only against a credit, and the TMU returns
  its credits only once its reset has ended.
- Core-domain AHB access after `rst_n` rises: refused with ERROR until
  CORE_RESET clears, as the interface says.
- Fabric requests into the core: the core ignores them while it sees the
  fabric reset. The first toggle of a held transfer leaves the fabric two
  `hclk` cycles after the synchronized fabric reset ends, as a toggle of a
  transfer one cycle later did, and both cross through two-stage synchronizers,
  so the core sees the reset end first while two `hclk` periods exceed one
  `clk` period.

No other port has the pattern.

Test
----

The bench's `reset_fabric` run gained nine trials. Each applies a fabric reset
of the minimum length with the core out of reset and LOADED set, released at a
random phase, and puts one transfer in the first, second or third `hclk`
cycle after the release: a base write with a fresh value (read back with all
four bases), an INVALIDATE (STATUS must show BUSY, and a quad whose descriptor
was cached before the reset must make a descriptor request), or a QUADS read
after another core register was read before the reset. Every transfer must
answer OKAY, a fabric register with at most one wait state.

On the RTL before the fix, the 1.0 bench's `reset_fabric` run failed with five
errors, all in the first cycle::

    ERROR 36482366 DESC_BASE_LO write of c1a24780 in hclk cycle 1 after the fabric reset reads back 00000000
    ERROR 36709606 STATUS reads 00000004 right after the INVALIDATE written in hclk cycle 1 after the fabric reset, expected BUSY
    ERROR 36777500 quad 84 made no descriptor request after the INVALIDATE written in hclk cycle 1 after the fabric reset, expected one because the descriptor cached before the reset is invalid
    ERROR 36971426 QUADS read in hclk cycle 1 after the fabric reset returned 409, expected 103 (register 24 read before the reset holds 409)
    BENCH FAIL test reset_fabric: 5 errors, first: DESC_BASE_LO write of c1a24780 in hclk cycle 1 after the fabric reset reads back 00000000

The 1.1 bench (the patch applied, with the 1.1 slave before the fix) failed
in the same five ways in a simulator run of `reset_fabric`. With the fix both
pass: sign-off's bench on the 1.0 RTL passed 16 of 16 items, and the 1.1
simulator run printed BENCH PASS. The simulator run of the 1.0 bench also
passed with seeds 1 to 8 and 10 and with `clk` periods of 1.3, 2.0, 3.9 and
5.0 ns.

Sign-off's mutants and coverage on the fixed RTL, before the trials were
added: 26 of 30 mutants caught, 18 of 20 in control, the same survivors as in
release 1.0; 98.6% of lines and 97.6% of branches.
