Top level on the core clock gate, against the bank's views with wires (run top-route-4)
========================================================================================

The top was built again from synthesis to GDS at commit e2081cf, with the
front-end and core clock gate of run idle-1, by ``make -f tools/tools.mk
top-route THREADS=8`` (3 minutes). It was placed and repaired against the
bank's routed views of commit dbe3dad.

Bank views without wires
------------------------

The capacitance what-if (run whatif-1) found that the routed stage reports
and the bank's routed timing views had been written from an extraction that
the timer never read: the router's timer sees extracted wires only once they
are written and read back as SPEF, and its log said so::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction; ...

Both scripts now write the SPEF and read it back. Only the views were made
again; the bank's layout did not change. Across the 3,252 table values of the
slow view, the arcs moved by +24 ps on average and by -38 to +127 ps; at the
fast corner by +15 ps on average. The top-signoff-1 run had therefore timed
the top against bank outputs that were up to about 110 ps too early at SS.
Flat timing of that layout (run flat-2, from both levels' netlists and
parasitics) had +18.0 ps of setup and +10.2 ps of hold, so no real path
failed, but the top's own repair had worked on the wrong figures.

Figures
-------

``signoff run signoff/tmu.toml --only lock,slack,clocks,electrical,sdc,constrained -j 4
--out build/signoff/top-quick-4`` passed all six checks.

=====================  ======================  =======================
figure                 top-signoff-1 (before)  top-quick-4 (this run)
=====================  ======================  =======================
setup, func SS         +18.1 ps                +21.9 ps
hold, func FF          +10.3 ps                +11.7 ps
clock latency, SS      259 ps                  325 ps
clock skew, SS         38.7 ps                 36.0 ps
cells in synthesis     77,348                  78,077
=====================  ======================  =======================

The clock latency figure rose by 66 ps. The core clock of the front end and
the core now passes the new gate, which the placed run had put at about 48 ps
at SS. How the rest divides between that gate and the banks' new views was
not traced.

Global routing ended with 504 gcell edges over their adjusted capacity by 521
tracks, every one with free tracks, and none short of tracks. Detailed
routing left no violation and no antenna fault.

Not run here: the whole sign-off, which the clean-checkout run of ``make
signoff`` makes.
