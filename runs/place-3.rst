place-3: the top with clock gates and the smaller arithmetic
============================================================

The top again from the netlist of synth-2 (RTL of commit 1dd337e), with the
bank's views of place-2, at 6 threads.

=======================  ===============  ===============
figure                   place-1          place-3
=======================  ===============  ===============
cells after synthesis    104,164          76,377
die (um)                 219.78 square    213.84 square
spine (um)               97.96            92.02
placed WNS at SS (ps)    +38.7            +38.6
TNS                      0                0
starting utilization     0.50             0.497
=======================  ===============  ===============

The floorplan check passed every item, among them the square outline, the
11.88 um channel, the pins by edge, the four bank orientations, one scan
chain through the four banks and the synchronizer rule of the chain.
