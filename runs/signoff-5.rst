make signoff on a clean checkout, with release 1.1 (run signoff-5)
==================================================================

``make signoff`` ran on a fresh clone of commit a44533c with ``build/`` an
empty folder and an empty ``HOME``, from 15:03:23 to 19:05:06 UTC: **4 hours
1 minute 43 seconds**, exit status 2. **The run is not complete**, so it does
not stand for the clean-checkout run that release 1.1 needs: the kernel ended
the ECO top's sign-off run (``tmu_eco``) for want of memory, about ten
minutes into it, and the steps that read that run failed after it.

What ran: both levels from synthesis to GDS, the kit update, the ECO of both
levels, release 1.1's synthesis, ECO (the layout of run mirror-eco-2) and
sign-off, the own checks of the three builds, and the hand-off. At commit
a44533c the frozen, ECO and 1.1 chains ran in one make with ``-j 3``, each
sign-off run with ``-j 4``. Three top-level sign-off runs then ran at once
(``tmu``, ``tmu_eco`` and ``tmu_mirror``), and beside them run
mirror-signoff-3, a whole run of ``tmu_mirror`` at ``-j 8`` started by hand
in another checkout at 15:01. The kernel ended mirror-signoff-3 at 15:55
(10.2 GB resident) and ``tmu_eco`` at 16:01 (12.9 GB). Nothing else was
started, stopped or changed by hand in this clone during the run.

The fix is in commit 24e30d1: release 1.1's sign-off run now waits for the
frozen top's, so that at most two tops' runs overlap, as in run signoff-4.
A whole clean-checkout run with that commit has not been made yet.

Verdicts
--------

==============  ==========================================================
configuration   verdict (whole run with ``--record``, both modes, every corner)
==============  ==========================================================
tmu_bank        SIGNOFF PASS, 28 checks passed
tmu_bank_eco    SIGNOFF PASS, 29 checks passed
tmu             SIGNOFF PASS, 29 checks passed
tmu_eco         not finished: ended by the kernel (out of memory)
tmu_mirror      SIGNOFF PASS, 30 checks passed
==============  ==========================================================

The record file of the clone gained the 25 figures of ``tmu_mirror``; the
three other finished runs wrote the values that it already held (the same as
run signoff-4). The ``tmu_mirror`` rows were committed in 77b0473, with the
excerpt ``signoff/tmu_mirror-signoff-5.txt``. Not applicable in the
``tmu_mirror`` run: antenna (the kit has no antenna rules), rebuilt (no
committed view), faults (none listed) and record (the run writes it).

Figures of the three finished 1.0 runs equal those of run signoff-4: setup
+27.2, +23.2 and +21.9 ps at SS and hold +12.1, +12.3 and +11.7 ps at FF for
the bank, the ECO bank and the top.

Release 1.1 (``tmu_mirror``)
----------------------------

==================================  ==========================================
figure                              value
==================================  ==========================================
setup, SS, top                      +26.6 ps (func), +89.3 ps (shift)
hold, FF, top                       +11.8 ps, both modes
clock at the top                    latency 331.1 ps, skew 37.4 ps, slew 35.6 ps
                                    at TT (limit 60, run mirror-signoff-2
                                    had 74.8)
port skew                           clk 27.4 ps (limit 50), hclk 2.6 ps
IR drop at the top                  VDD 1.22%, VSS 0.96% (share 2%)
power, load window (top run)        175.0 mW
kept instances (sign-off's goal)    96.84% (at least 95%): 2,641 added,
                                    451 resized, 291 moved, 120 removed
frozen                              ports, pins, pin order, outline and clock
                                    tree: 0 changes outside the 89 new flops
cells                               79,338 in synthesis, 110,768 placed
coverage                            98.8% of lines, 98.0% of branches
mutants                             26 of 30, 18 of 20 in control
bench                               bilinear 1024 cycles for 1024 quads,
                                    trilinear 1023 for 512, anisotropic 1017
                                    for 128 at 4:1, five textures 1024 for
                                    1024, mirror workload 1024 for 1024,
                                    hit latency 10
DRC, routing violations             0, 0
==================================  ==========================================

The surviving mutants are those of 1.0: four of the whole draw (``!rst_n``
in a bank gate's enable, bit 5 of a lane adder, the core gate's
``!front_idle`` and a bank gate's ``scan_en`` pin) and two of the control
draw (``mergeable`` and ``fill_done``). None lies in the mirror logic. One
more of each draw is proved equivalent by sign-off.

Own checks
----------

From the run's log, on the 1.1 build. Each passed:

- reset from X on the patched RTL, its synthesis and the ECO'd netlist: the
  7 control outputs known for 256 cycles, and the 7 fabric registers,
  CONTROL among them, read as reset;
- scan shift through the top's chain of 21,728 flops (89 more than the
  released 21,639) and the bank's 1,726;
- SLVT 9.8% of the top's cells; no banned cell (57 names) in the ECO bank
  and the ECO'd top; 96.89% of the top's instances kept by the project's
  count, which finds 235 moved cells where sign-off finds 291 (the
  difference was not traced);
- idle power (``scripts/idle_power.py``, the top's whole run and idle run,
  and the released bank's load and idle runs)::

    1 x top load 45.8332 mW, idle 3.2679 mW; 4 x bank load 8.3512 mW, idle 0.0183 mW
    load_cell_power_mw 79.2380, idle_cell_power_mw 3.3411, idle_power_pct 4.2

- flat timing of the ECO'd top with the released bank, from one merged SPEF
  a corner (2,088 bank-port nets joined, none missing)::

    pass slow_func:     setup 19.2  hold 30.4  insertion 291.9 to 360.5 skew 38.6 ps
    pass slow_shift:    setup 84.4  hold 30.4
    pass typical_func:  setup 186.5 hold 17.1  insertion 214.9 to 265.8 skew 28.5 ps
    pass typical_shift: setup 373.5 hold 17.1
    pass fast_func:     setup 257.9 hold 11.8  insertion 171.8 to 212.3 skew 24.3 ps
    pass fast_shift:    setup 528.7 hold 11.8

  The flat worst setup (19.2 ps) is inside a bank, where the bank's own run
  reads 23.2 ps; the top's own paths read 26.1 ps flat.
- IR shares: VDD bank 0.646%, top 1.223%, sum 1.869%; VSS 0.426%, 0.964%,
  sum 1.390% (shares 1% and 2%, limit 3%).

The own checks of the frozen build passed. Of the ECO build's, the idle
power and IR shares failed, since they read the ECO top's run, which has no
report; its flat timing passed on the parasitics that the ended run had
already written, with the figures of run signoff-4 (+17.8 and +11.8 ps).

Not done
--------

- The hand-off failed: it found 9 inputs of the ECO top missing (its report,
  SDC of three corners, power and IR files) and wrote no manifest, so the
  1.1 hand-off views and their manifest have not been made by this run.
- The ECO top's whole run, and with it a complete clean-checkout
  ``make signoff`` of the three builds and its time.
