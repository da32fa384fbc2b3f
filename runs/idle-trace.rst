Idle power of the top level: trace of run top-signoff-1
========================================================

The idle window of run top-signoff-1 (14,805 to 15,804 ns of ``test=workload``)
was traced to find which of the top's clock gates stay open with no request and
where the top's 9.7 mW of clock network and 9.8 mW of sequential power go. The
power run's folder ``build/signoff/power-top-idle`` gave each instance's power
(``power/instances.tsv``) and the switching activity of every pin
(``activity/activity.tcl``). The connections came from the routed netlist
``build/tmu/final.v``, which has the same instance names. The load window's
instance power came from ``build/signoff/tmu``.

The tables were made by ``scripts/idle_trace.py``::

    python3 scripts/idle_trace.py build/tmu/final.v build/signoff/power-top-idle build/signoff/tmu

Grouping
--------

A flop belongs to the unit named by the first level of its instance name, or
the first two levels below ``u_core``. The reset synchronizers and the
two-flop synchronizers are one group, and the bank gate control with its four
gates is another. A clock gate belongs to the unit of most of the flops below
it. The clock tree was walked down from ``clk`` and ``hclk`` through buffers,
inverters and gates. A buffer below a gate counts for the gate's unit, and a
buffer that no gate feeds is counted as the ungated tree. A flop is clocked
when its clock pin toggles in the window and toggling when its output does.
A gate is open when its gated clock toggles.

Gates and flops in idle
-----------------------

====================  =====  =======  =======  ========  =====  ====
unit                  flops  ungated  clocked  toggling  gates  open
====================  =====  =======  =======  ========  =====  ====
u_core.u_accumulator  4197   1082     2959     0         263    157 
u_front               2301   16       2051     0         193    170 
u_core.u_addrgen      1512   1512     1512     0         0      0   
u_core.u_scheduler    1352   248      956      0         94     60  
u_request             1000   73       73       0         78     0   
u_regs                290    182      182      0         10     0   
u_miss                1090   71       71       0         92     0   
u_core.u_slots        2318   14       14       0         192    0   
u_core.u_expander     493    28       28       0         41     0   
u_ahb                 120    76       76       0         5      0   
bank gates            20     20       20       0         4      0   
u_core.u_queue        18     18       18       0         0      0   
synchronizers         18     18       18       0         0      0   
total                 14729  3358     7978     0         972    387 
====================  =====  =======  =======  ========  =====  ====

No flop output toggled in the window, so all of the idle power is clock power.
Of the 972 gates, 387 stayed open. They gate stages whose enable is a stall or
advance signal, which is true in an empty pipeline: the front end's stage
registers (``r1_xr`` to ``r4_pos``, ``skid_j``, ``f_h``), the scheduler's tap
registers (``cur_line``, ``cur_weight``, ``cur_texel``), the accumulator's
``sum`` registers and every stage of the converter (``r2_record`` to
``out_rgba``). The address generator has no enables at all, and the
accumulator's input registers (``in_data``, ``in_miss``) load every cycle.

Power by unit
-------------

Power is in mW, for the top's own cells. The last column is the same cells in
the load window.

====================  =======  =====  =====  =====  =====
unit                  buffers  gates  flops  idle   load 
====================  =======  =====  =====  =====  =====
u_core.u_accumulator  1.42     0.34   3.61   5.37   9.05 
tree (ungated)        5.32     0.00   0.00   5.32   5.32 
u_front               1.57     0.33   2.55   4.44   5.49 
u_core.u_addrgen      0.00     0.00   1.84   1.84   2.29 
u_core.u_scheduler    0.45     0.13   1.17   1.75   2.88 
u_request             0.00     0.03   0.23   0.25   1.50 
u_regs                0.00     0.00   0.22   0.22   0.23 
u_miss                0.00     0.03   0.09   0.12   0.12 
u_core.u_slots        0.00     0.07   0.02   0.08   0.27 
u_core.u_expander     0.00     0.01   0.03   0.05   1.11 
u_ahb                 0.00     0.00   0.04   0.04   0.04 
bank gates            0.00     0.00   0.02   0.03   0.04 
u_core.u_queue        0.00     0.00   0.02   0.02   0.03 
synchronizers         0.00     0.00   0.01   0.01   0.01 
total                 8.76     0.93   9.85   19.54  28.37
====================  =======  =====  =====  =====  =====

The clock network (buffers and gates, 9.69 mW) and the flops (9.85 mW) add up
to the report's 9.69 mW of clock power and 9.85 mW of sequential power. More
than half of the clock network is the tree above the gates (5.32 mW), which
runs whatever the gates do. The front end and the core take 17.4 mW of the
19.5 mW, the request input, the register side, the miss unit and the
synchronizers less than 0.7 mW together. The bank gates were closed in the
whole window, so nothing there calls for a change of the bank gate control.

A clock gate at the root of the front end and the core removes the front end's
and the core's share of the tree together with their flops' clock pins, which
enables on single registers cannot do.

After the front-end and core clock gate
---------------------------------------

With the gate ``u_core_gate`` at the root of the front end's and the core's
clock, the same window on the new layout (run idle-1: power runs of the idle and
load windows on a routed top of the changed RTL, with the bank of run route-4) gave the figures below. The whole unit counts the four banks
from their own runs, as ``scripts/idle_power.py`` does.

=============================  ==========  =========
figure                         before      after
=============================  ==========  =========
top cells, idle                20.6 mW     2.97 mW
top clock network, idle        9.69 mW     1.11 mW
top sequential cells, idle     9.85 mW     0.68 mW
top cells, load                44.77 mW    44.45 mW
whole top run, load            173.6 mW    173.3 mW
whole unit, idle share         26.5%       3.9%
=============================  ==========  =========

In idle the remaining clock power is the free-running tree (0.99 mW), which
feeds the request input, the register side, the miss unit, the
synchronizers and the gates themselves.
