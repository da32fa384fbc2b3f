mirror-signoff-1: the first whole run of tmu_mirror (failed, stopped)
======================================================================

The first ECO'd top of release 1.1 (run mirror-eco-1's method, before the
fixes below) went into ``signoff run signoff/tmu_mirror.toml -j 4 --record``.
The run was stopped after 80 minutes, once its power and IR checks had
failed, and its record was not kept. It found three faults of the patch and
one more came from the project's own checks on the same layout.

Sign-off lines::

    FAIL  equiv        5 of 6 items passed, 1095 s
            fail registers: 4 of 14829 registers' next states differ from the synthesised netlist: u_ahb.hreadyout, u_ahb.hresp, u_ahb.state[0], u_core.u_addrgen.rb_column[69]
    FAIL  parasitics   0 of 3 items passed, 1433 s
            fail SS: 208 of 112540 loaded nets have no or partial parasitics (unrouted or open?): _001207_, _001595_, _016068_, _016069_, clknet_0__016375_ and 203 more
    FAIL  electrical   12 of 13 items passed, 1433 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between: ahb_haddr[2], ahb_haddr[3], ahb_haddr[4], ahb_haddr[5], ahb_hsize[0] and 4 more
    ERROR power        0 of 1 items passed, 4832 s
            error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL test workload: 1 errors, first: write of 00000001 to register 28 got ERROR

Lock, size, placement, structure, design, frozen (clock tree kept but for
the 89 new flops), LVS, crossings, grid, slack (36 of 36) and corners passed.

Diagnosis and fixes:

- **Equivalence.** The AHB slave's state and response registers see the
  decode of offset 0x28, which random addresses hit about once in 16,000
  patterns, so the patch took their released next-state logic for the new
  one. One column bit of the fold has the same fault. The patch now rebuilds
  the whole fan-in of the registers that the equivalence check names
  (``eco/mirror_force.txt``, option ``--force`` of the netlist difference).
  The power check's bench failed for the same reason: 0x28 still answered
  ERROR.
- **Parasitics.** The new flops were created with their names' brackets
  plain, while the layout escapes them as its netlist reader does, so the
  extracted nets of the 89 new flops did not match their instances. New
  registers are now named as the layout names the others.
- **Port buffers.** Among equal nets the patch chose an input port itself
  over the buffer behind it. It now takes a register's or macro's output
  first, then a gate's, and a port last.
- **Scan chain** (own check, scan shift): the banks' ``scan_in`` pins were
  moved to the RTL's daisy chain, since the patched synthesis has no stitched
  chain, which cut the top's chain to 5,692 flops. Those pins are now left
  out of the comparison, as the scan output already was.

The released top was also made again by the flow during this work: a
target-specific margin of the 1.1 rounds reached the kit update's rounds
through make's inheritance and changed their settings. The margin is now
private to the 1.1 rounds. The released layouts were checked afterwards:
``build/eco/tmu/final.def``, ``final.v`` and the bank's DEF have the
checksums of the hand-off manifest of run signoff-4.
