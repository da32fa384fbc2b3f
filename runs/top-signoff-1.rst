Top level: whole sign-off run and idle power (run top-signoff-1)
=================================================================

``signoff run signoff/tmu.toml -j 4 --record --out build/signoff/tmu`` ran on the
layout of run top-route-3, with the bank of run route-4. It took about 58
minutes. The verdict was::

    SIGNOFF OPEN tmu (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The check lines are in ``signoff/tmu-top-signoff-1.txt``. Its main figures
went into ``runs/signoff.csv`` (``--record``). The levels check found the
bank's whole run (route-4) passed on the same GDS and RTL.

A first start of this run stopped at crossings with three unlisted crossings,
as ``top-route-3.rst`` explains. It was ended and started again once the
configuration named the synchronizers' new register names.

==================  =====================================================
figure              value
==================  =====================================================
setup, func SS      +18.1 ps
hold, func FF       +10.3 ps
clock latency, SS   259 ps (the top's own registers), skew 38.7 ps
IR drop             VDD 1.18%, VSS 0.93% (limit 2%)
power, load window  173.6 mW, of which 128.9 mW is the four banks (25.75
                    mW each, from their own run) and the three memories
cells               77,140 logic cells (size limit 60,000): open
mutants             27 of 30 over all modules, 18 of 20 in control logic
coverage            98.5% of lines, 97.6% of branches
DRC                 0 violations judged (146,563 markers in 15 rules that
                    stock blocks break too); the deck ran on 97 of the
                    die's 484 windows
==================  =====================================================

Notes from the run that stay open:

- Five mutants survived, and the bars are met. By reasoning, not by a proof,
  no legal stimulus reaches two of them. ``!rst_n`` stuck at 0 in the bank
  gate control changes nothing, because reset also loads the 16-cycle hold
  that keeps the gate open, so only the first edge of a reset of at least 64
  cycles is lost. ``u_bank0.scan_en`` stuck at 1 at a bank gate's test pin
  only holds the gate open, which shows in power and not in function. The
  other three want better tests: one adder bit in a bank lane's colour
  conversion, and two in the miss and request logic (``mergeable``,
  ``fill_done``).
- 1,150 of 46,022 compare points of the register check (accumulators and
  converter) rest on random cycles, not on proof.
- Power and IR drop rest on the memories' Liberty and the specification's
  macro figures, so they are estimates.

Idle power
----------

``signoff run signoff/tmu.toml --only power -D window=idle -j 2 --out
build/signoff/power-top-idle`` gave the power of the idle window on the same
layout. ``scripts/idle_power.py`` compares the standard cells' power (power
less macros and banks) of the two windows. It first refused the pair, because
the whole run also reads the GDS. It now compares only the inputs that both
runs read.

==================  ==========  ==========  ======
cells               load (mW)   idle (mW)   share
==================  ==========  ==========  ======
top                 44.77       20.59       46.0%
one bank            8.27        0.02        0.2%
whole unit          77.87       20.67       26.5%
==================  ==========  ==========  ======

The whole unit misses the specification's 15%. The banks are gated at the top
and idle at 0.2%, but with no request the top's clock network still takes
9.7 mW (11.6 mW at load) and its sequential cells 9.8 mW. The flat timing
report counts 3,270 of the top's flops with no clock gate between them and
the port. Which of the other 11,327 flops' gates stay open in idle was not
traced. Closing this needs an RTL change: enables on the top's pipeline
registers taken from the stage's valid bit, so that synthesis gates them, and
a gate on the front and core clock while no quad is in flight. The miss stands
in ``signoff/pending`` as ``idle_power``.
