mirror-signoff-2: the whole run of tmu_mirror after the first fixes (failed)
=============================================================================

``signoff run signoff/tmu_mirror.toml -j 8 --record`` on the ECO'd top of
commit d54d6fe (the fixes of run mirror-signoff-1), 81 minutes. The verdict::

    SIGNOFF FAIL tmu_mirror (not signed off): 26 passed; failed: power, ir, parasitics, clocks

Equivalence with the patched synthesis and the register check against the
patched RTL now pass, and so do the bench (twelve runs), gate-level
simulation (24 runs), coverage, mutants (26 of 30, 18 of 20 in control, the
two survivors of release 1.0 among them), crossings, frozen, LVS, DRC,
routing, grid, levels and the goals (kept share 96.88%, rates at their ideal
counts). Its figures at the corners:

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
   * - setup slack (ps)
     - +18.9
     - +189.4
     - +261.0
     - +86.1
     - +527.9
   * - hold slack (ps)
     - +27.6
     - +14.3
     - +3.5
     - +27.6
     - +3.5

Other figures: clock skew 37.4 ps and latency 331 ps at the top's own
registers, port skew 27.4 ps, 110,825 placed cells with 2,698 added, 337
resized, 311 moved and 120 removed, bench_mirror_bilinear_cycles 1024 and
bench_hit_latency_cycles 10.

Failures:

- **Parasitics, power and IR**::

      fail SS: 209 of 112661 loaded nets have no or partial parasitics (unrouted or open?): _001595_, _001654_, _016068_, _016069_, clknet_0__016375_ and 204 more
      error run: the parasitics do not fit the layout (instance u_core.u_addrgen.ra_mirror\[0\]$_DFF_P_:SI not found)

  The new flops' names still held plain brackets: the escape in
  ``eco/mirror_patch.tcl`` was written as a brace list, whose parsing drops
  the backslashes again. It now builds the map with ``list``.
- **Clock slew**::

      fail slew/func/TT: 74.811 ps (at most 60), u_front.f_h[164]$_DFFE_PP_/CLK; 24 of 14824 pins over

  The new flops load the nets of their clock gates, most of which drive
  their flops with no buffer between, and the rounds repair no clock net.
  Not yet fixed.
- **Hold at FF** passes by 3.5 ps, against the ECO's own figure of +11.9 ps.
  The worst paths are the new scan links (``u_request.in_desc[54]`` to the
  scan input of ``u_front.r1_xr[2]``). Not yet improved.

The record that ``--record`` wrote into ``runs/signoff.csv`` was not kept,
since the run failed.
