route-2: the bank routed with its scan fixes, and its first full sign-off
=========================================================================

The bank from synthesis to GDS with the scripts of commit fe5f5e4 (clock-gate
test enables on scan_en, scan_out gated by scan_en, the placement checks),
then `signoff run signoff/tmu_bank.toml --out build/signoff/tmu_bank-full2`.

The placement checks passed (0 unconstrained endpoints, 0 of 11 lookups
unmatched, 0 illegal macros, 0 unconnected supplies), and the scan shift
simulation shifted 1,726 flops through the chain.

Sign-off gave SIGNOFF FAIL with 26 checks passing and two failing::

    FAIL  ir           1 of 2 items passed, 388 s
            fail drop/VDD: 1.5816 % (at most 1), 11.1 mV at u_tag_ram.u_ram (56.792, 64.32)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tmu_bank: run once with --record, and commit it

==========================  ==============  ==========================
figure                      measured        limit
==========================  ==============  ==========================
setup slack, SS             +30.3 ps        0
hold slack, FF              +14.1 ps        0
clock latency, SS           132 ps          250 ps in the plan's split
clock skew                  13.9 ps         100 ps
clock slew                  30.4 ps         60 ps
router violations           0               0
DRC (own rules)             0               0
power, workload             20.55 mW        (16.50 mW in the memories)
IR drop, VDD                1.58%           1%
logic cells                 14,802          44,000
==========================  ==============  ==========================

The drop peaks at the tag memory. Its supply pins are M4 stripes 6 um long,
and the core's M5 stripes, at a pitch of 5.4 um, cross it with one stripe of
each supply. The memory grid now adds M5 stripes of its own at 1.35 um over
every memory, tied to the M6 stripes (route-3).

The gate-level simulation passed on the synthesized and the final netlist
from three random starts and from all ones, the equivalence check passed with
scan_en at 0, and `rtl` rests 320 of 5,669 compare points on random cycles
(the lane channel registers, whose multipliers were restructured).
