place-2: the bank with clock gates
==================================

The bank's synthesis and placement again, with the clock-gating synthesis
script of commit 7bc06ab, at 8 threads.

==========================  =========  =========
figure                      place-1    place-2
==========================  =========  =========
cells after synthesis       14,942     14,804
clock gates from synthesis  0          5
placed WNS at SS (ps)       +34.4      +40.3
TNS                         0          0
==========================  =========  =========

The equivalence check then proved the placed scan netlist equal to the RTL
with `scan_en` held at 0, in 17 s (exit 0). The 812 tap cells are the only
instances that it left out.
