whatif-1: the kit update's capacitance on the routed levels
===========================================================

The kit update raises capacitance per unit length by 10% on M2 to M4 and by
6% on M5 to M7. This run times both routed levels on wires extracted with
the kit's rules and with the updated ones, on the unchanged layouts, to see
what the rise costs before the layouts move onto the update. It is no
sign-off run, and no repair was made between the two extractions.

The updated views come from the installed kit (``make kit``), and ``make
kit-check`` confirmed the rise in the rules before this run. The layouts are
``build/tmu/final.def`` (sha256 4cc939898c90) and ``build/tmu_bank/final.def``
(fe9a946a2503), and the top reads the bank's routed views
(``tmu_bank_slow.lib`` 2f9ef57151cd). Each level was extracted once a rule set,
and the SS session wrote the SPEF that the FF session read, since ASAP7 has one
set of rules for every corner. Both sessions timed the SDC in functional mode
(``SIGNOFF_MODE=func``) with propagated clocks.

.. code-block:: sh

   make kit
   make kit-check
   make whatif      # build/kit/whatif/tmu_summary.txt, tmu_bank_summary.txt

Results
-------

Setup slack is worst slack at SS, hold slack is worst slack at FF. Neither
level has a violating endpoint before or after, so TNS stays 0 at both
corners.

=========  ============  ========  =======  ======
level      figure        original  updated  change
=========  ============  ========  =======  ======
top        setup, SS     12.6 ps   7.2 ps   -5.4
top        hold, SS      30.9 ps   31.0 ps  +0.1
top        hold, FF      13.1 ps   13.0 ps  -0.1
bank       setup, SS     15.9 ps   9.8 ps   -6.1
bank       hold, SS      33.3 ps   33.7 ps  +0.4
bank       hold, FF      12.7 ps   12.9 ps  +0.2
=========  ============  ========  =======  ======

At the top the paths are sorted into four groups. Spine paths run between
the top's own registers and memories. Return paths leave a bank's ``ret_*``
pins for the accumulators, and crossbar paths end at a bank's ``tap_*``
pins. All other paths, through ports or to the banks' fill, miss and scan
pins, are counted as other. The worst slack of each group is taken over the
worst path of every endpoint (1,384 for setup) and the 100 worst paths into
the tap pins and through the return pins.

========  =============  ============  ============  ===========
group     setup SS       change        hold FF       change
========  =============  ============  ============  ===========
spine     12.6 → 7.2     -5.4          13.1 → 13.0   -0.1
return    471.3 → 460.1  -11.2         23.7 → 23.2   -0.5
crossbar  229.7 → 214.0  -15.7         66.3 → 67.6   +1.3
other     698.4 → 683.9  -14.5         17.0 → 17.9   +0.9
========  =============  ============  ============  ===========

All 20 worst setup paths are spine paths, both before and after the rise,
and each of them loses 3.8 to 9.5 ps. After the rise, 13 of them start in the
address generator (``u_core.u_addrgen``, mostly ``ra_fraction`` to
``rb_w00`` and ``rb_w10``, and ``rb_column`` to ``out_line``), two in the
accumulator (``sum_weight`` to ``acc``), four in the front end (``u_front``)
and one in the request input (``u_request``). Over the 1,363 endpoints that
are in both lists, setup slack falls by 5.9 ps on average and by up to 16.5
ps. The largest losses are on the AHB read data ports (``ahb_hrdata``),
which have 700 ps and more to spare. The crossbar and return paths lose 11 to
16 ps, more than the spine, and keep more than 200 ps. Hold slack moves by
less than 2 ps in every group.

In the bank the 20 worst setup paths are all inside the lanes
(``g_lane[*].u_lane``, ``weight_qq`` to ``out_product``, the pick and delta
registers to ``channel_q``), and they lose 2.6 to 6.7 ps each. The inputs lose 5.1
ps and the outputs 6.9 ps, and both keep more than 450 ps of setup slack.

=========  =============  =============  =============
bank       setup SS       hold SS        hold FF
=========  =============  =============  =============
internal   15.9 → 9.8     33.3 → 33.7    12.7 → 12.9
inputs     460.4 → 455.3  55.9 → 57.6    18.5 → 19.4
outputs    516.4 → 509.5  101.0 → 101.2  39.3 → 39.4
=========  =============  =============  =============

Check of the update
-------------------

``make kit`` read the flow's NLDM files of the R, L and SL flavors at all
three corners and banned 19 cells in each flavor, 57 in all: ICGx1, FAx1,
MAJx2, MAJx3, MAJIxp5, and the AOI and OAI cells with six to nine inputs
(222, 321, 322, 331, 332, 333 and 33). ``make kit-check`` extracted two test
nets a layer, one beside a neighbour at one pitch and one between crossing
wires on the layers below and above, and every figure rose as stated to
within 0.2 points:

==========  ==================  ===========
layers      capacitance         resistance
==========  ==================  ===========
M2 to M4    +10.000%            0
M5 to M7    +6.000%             0
M1, M8, M9  0                   0
==========  ==================  ===========

Both faults were seen to fail. ``make kit-check-fault`` feeds the kit's own
rules in as the updated ones, and 30 figures failed (total, ground and
coupling beside the neighbour, total and ground between the crossings, on
M2 to M7). ``make kit-fault`` hands the script a kit whose SLVT logic files
hold only buffers and inverters, and it stopped with "no banned cells found
in flavor SL" and wrote no list. Between the crossings the extraction keeps
the capacitance to the crossing wires as ground, so the over and under
tables are judged through the ground figure there.

Cross-check against sign-off
----------------------------

With the kit's rules this timing is close to the levels' last whole sign-off
runs (``build/signoff/tmu*/report.json``) on hold and somewhat pessimistic on
setup. The two extractions and timers differ, so only the change between the
two rule sets is meant here.

=====  ==================  ==============  ==============
level  figure              sign-off        this run
=====  ==================  ==============  ==============
top    setup, func, SS     18.1 ps         12.6 ps
top    hold, func, FF      12.9 ps         13.1 ps
bank   setup, func, SS     27.2 ps         15.9 ps
bank   hold, func, FF      12.1 ps         12.7 ps
=====  ==================  ==============  ==============

Limits and what went unchecked
------------------------------

The top reads the bank as its routed timing view, and that view stays the
same in both sessions. The rise inside the bank therefore shows only in the
bank's own figures, and the top's crossbar and return slacks miss the part of
those paths that lies inside a bank. The flat timing of the whole unit on
updated rules was not run.

The views were written by a session that extracted the bank but never
passed the result to the timer. The router reports this in its own message,
which stands in the view session's log and in the stage reports' logs. The
bank's views may therefore hold no wire delay inside the bank, and
the extracted stage reports may be timed without wires. This was read from
the logs and was not measured.

Only SS and FF were timed, in functional mode. Shift mode and TT were not
run. Each session stops if a loaded driver has no parasitics, and only
unloaded memory outputs (179 at the top, one in the bank) had none. The
updated layer RC for the flow (``setRC.tcl``) is read in the updated
sessions, but only the extraction sets timing on routed wires.
