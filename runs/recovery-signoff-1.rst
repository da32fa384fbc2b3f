recovery-signoff-1: sign-off of release 1.2
===========================================

``signoff run signoff/tmu_recovery.toml -j 4 --record`` on the layout of run
recovery-eco-1 (attempt C), in the build of run signoff-6, from 09:41 to 12:04.
The design, constraints and flow that made the layout are those of commit
dc687fb: the stamps of every stage of the recovery hold the checksums of its
committed scripts. The released ECO bank is the macro, with its whole run of
signoff-6 for the levels check.

Verdict
-------

::

    PASS  frozen       5 of 5 items passed, 240 s
    PASS  slack        36 of 36 items passed, 2384 s
    PASS  power        4 of 4 items passed, 5336 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tmu_recovery: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals read ``top_cell_power_mw`` 44.748 (at most 44.8) and
``placed_cells`` 107,414 (at most 108,000). ``runs/signoff/tmu_recovery-recovery-signoff-1.txt``
has a line for each check and every figure, and the record wrote 28 figures
to ``runs/signoff.csv``.

Figures against 1.1
-------------------

============================  =====================  =====================
figure                        1.1                    1.2
============================  =====================  =====================
setup, SS, func mode          +26.6 ps               +25.6 ps
setup, SS, shift mode         +89.3 ps               +92.5 ps
hold, FF, both modes          +11.8 ps               +8.5 ps
clock skew and latency        37.4 ps, 331 ps        37.6 ps, 332 ps
clock slew, TT                35.6 ps                35.2 ps
IR drop at the top, VDD       1.22%                  1.06%
power at full load            175.01 mW              173.93 mW
top's standard cells          45.83 mW               44.75 mW
internal, switching, leakage  41.74, 17.40, 0.57 mW  41.02, 17.10, 0.50 mW
combinational                 17.30 mW               16.22 mW
sequential, clock             16.74, 11.80 mW        16.73, 11.80 mW
placed cells                  110,768                107,414
cell area                     14,908 um2             14,448 um2
============================  =====================  =====================

The internal, switching and leakage figures include the banks and memories.

Hold at FF is the reading that moved most. The worst path is the input
``shd_req_coord[1]`` into ``u_request.coord1[1]``, whose budget sign-off
takes from a register's clock arrival (``u_core.u_scheduler.tap_set[1]``,
182 ps), while the ECO rounds' timer reads the port against the SDC's budget
and gave 11.1 ps. The recovery therefore judged input ports on another
reference than sign-off's, and the 10 ps hold margin of the plan, met on the
rounds' timer, reads 8.5 ps at sign-off. Flat timing with the banks reads
9.0 ps at FF (11.8 ps in 1.1). No target of the requirements asks more than
no negative slack.

Own checks
----------

On the 1.2 build, with the 1.1 own checks pointed at it (the pieces of
``make own-checks-recovery``, run one by one):

========================  ======================================================================
check                     result
========================  ======================================================================
reset from X              passed on the patched RTL, its synthesis and the 1.2 netlist
scan shift                one chain of 21,728 flops, and the bank's 1,726
SLVT share, banned cells  5.9% (at most 9.8%), no banned cell
idle power                whole unit 3.7% (2.90 of 78.15 mW), the top's cells 2.83 of 44.75 mW
IR sums                   1.70% (VDD), 1.39% (VSS)
flat timing               setup +19.2 ps, hold +9.0 ps, skew 38.5 ps, insertion at most 361.2 ps
========================  ======================================================================

The bank's load and idle power runs (``power-load-recovery``,
``power-idle-recovery``) read the released ECO bank as in 1.1, and the top's
idle run is ``power-top-idle-recovery``. The faults of these checks failed
as they must on the 1.2 build: an SLVT share over 9.8% and a banned cell
(``make recovery-figures-fault``), a missing reset in the patched AHB slave,
a cut scan input and a flop left out of the chain (a 1.1 flop, new since the
1.0 top), a share of IR drop that the top exceeds, and a missing or cut
parasitic file, a broken port net, a negative slack and a skew beyond its
budget in flat timing. These are the pieces of ``make recovery-faults``,
run one by one.

Release bars
------------

``signoff run signoff/tmu_recovery.toml -j 10 --release`` (run release-3),
on the same build with the record that commit e26e4f7 adds, from 12:04 to
13:01: SIGNOFF PASS, 31 checks, every main figure within 2% of the
record. ``runs/signoff/tmu_recovery-release-3.txt`` has its lines. The 1.0
configurations were not run again, because their recorded figures did not
change; they stand on run release-1.
