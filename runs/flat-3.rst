Flat timing with one merged parasitics file (run flat-3)
========================================================

Flat timing links ``tmu`` with its four banks as instances of the bank's
routed netlist, and now reads one SPEF for the whole flat design.
``scripts/spef_merge.py`` writes it for each corner from the top's SPEF and
the bank's, as the two sign-off runs extracted them. Each copy of the bank
gets its names under the instance path (``u_bank0/...``) and name map
numbers of its own. Every net inside a bank is copied under that path. A net
on a bank port is joined to the top net that ends at the bank pin: the
port node becomes the top's node at that pin (``u_bank0:tap_tag[4]``), the
bank's internal nodes are numbered on past the top net's own, and the total
capacitance is the sum of both. The timer then reads the file without
``-path``. Both netlists name bank instances and nets by the hierarchical
path with escaped dots inside a level (``u_bank0/u_tag_ram\.u_ram``), which
is what the merged name map gives.

Checks
------

Two checks guard the join, and the judge fails on either.

- ``spef_merge.py check`` reads the merged file back against the two source
  files. Every net of both levels must be there once (172,389 nets, which
  is 107,685 of the top plus four copies of 16,698, less the 2,088 joined
  port nets), every ``*N`` node must be in the name map, each net's total
  must equal the sum of its capacitors, and each net on a bank pin must
  equal the top's total plus the bank side's, to 0.01%.
- The timing session reads the wire capacitance of the net on each of the
  2,088 bank pins and compares it with that sum, to 0.1% and 1 aF
  (``port_nets_short`` in the report's first line must be 0).

Loaded drivers without parasitics still fail the judge, as before. All six
sessions found none (216 drivers without loads, as in flat-2).

Port nets, before and after
---------------------------

The sessions of run flat-2 already carried the bank-side wire. The timer's
``read_spef -path`` joins the bank's port net into the flat net, and the
record of flat-2 was wrong to say that it is left out. Read in the
same session, the top's file alone gave 3.483 fF of wire on the net at
``u_bank0/tap_tag[4]``, and 13.914 fF once the four bank copies had been read
with ``-path``. The worst path through that pin shows 14.42 fF at its driver
(``load_slew28669``) both ways, which is the wire of both levels plus
0.51 fF of pin. What the old method could not do was notice a missing bank
side. With the bank's ``clk`` net cut from its file, it still found no
loaded driver without parasitics.

Wire capacitance in fF, from the merge check of the slow corner (all three
corners have the same SPEF):

========================  =========  =====  =========  ======
bank pin                  top net    top    bank side  merged
========================  =========  =====  =========  ======
``u_bank0/tap_tag[4]``    net26042   3.483  10.430     13.914
``u_bank3/tap_tag[4]``    net6522    8.336  10.430     18.767
``u_bank0/clk``           _016265_   0.565  4.038      4.603
``u_bank1/clk``           _016266_   0.290  4.038      4.328
``u_bank3/ret_data[17]``  _015613_   0.511  0.103      0.613
========================  =========  =====  =========  ======

The bank side is 0.10 to 10.43 fF. A session that read the top's file alone
listed all 2,088 port nets as short and 65,640 loaded drivers without
parasitics.

Figures
-------

``make flat-timing`` on the sign-off runs of top-signoff-1 and
bank-signoff-2 (the same netlists as flat-2) gave the same figures as the
old method on the same inputs, in every corner and mode. Each report differs
from the old one only in the lines that name the parasitics files and in the
new port net line. The paths, latencies and skew tables agree to the last
digit.

==============  ==========  =========  ===============  =========
session         setup (ps)  hold (ps)  insertion (ps)   skew (ps)
==============  ==========  =========  ===============  =========
slow func       +18.0       +30.7      251.1 to 307.9   55.2
slow shift      +98.2       +30.7      251.1 to 307.9   55.2
typical func    +205.6      +19.8      189.6 to 232.7   42.5
typical shift   +385.0      +19.8      189.6 to 232.7   42.5
fast func       +277.8      +12.1      154.5 to 191.2   36.6
fast shift      +541.6      +10.2      154.5 to 191.2   36.6
==============  ==========  =========  ===============  =========

Each figure was the same before and after. The whole target took 36 s with
the old method and about 2 min 20 s now (two runs), with a peak of 1.0 GB
both ways. The merge and its check take about 15 s each per corner (0.4 and
0.5 GB), and each merged file is 256 MB.

Faults
------

``make flat-timing-fault`` passed in about 2 minutes. The judge failed on each
bad input for the intended reason:

=====================================  ==========================================
bad input                              judge
=====================================  ==========================================
bank SPEF missing                      merge check fails, the session wrote no
                                       report
first net inside the bank cut out      4 loaded drivers have no parasitics
bank side of ``clk`` lost in merging   merge check: merged 0.565 fF on
                                       ``_016265_`` against 0.565 + 4.038;
                                       4 nets on bank pins differ; 4 loaded
                                       drivers have no parasitics
setup slack edited to -1.0 ps          ``setup_wns_ps`` negative
skew 150 ps and insertion 700 ps       both over their budget
=====================================  ==========================================

The third fault cuts the bank's first port net (``clk``) from its file
before the merge and checks the result against the whole file.

Left out
--------

- Coupling between the levels is not extracted. The top's extraction sees
  the bank pins only, and the bank's sees nothing of the top. Coupling
  capacitance is grounded, as before.
- The three corners read the same SPEF, because the sign-off extraction
  writes one set for every corner. The memories have only their typical
  timing view.
- A bank port that no top net meets would become a net of its own under the
  bank path. No port of this bank is unconnected, so that case is untried.
- OpenSTA 3.1 read both ways for one probe only. With ``-path`` it gave the
  same 13.914 fF on the ``u_bank0/tap_tag[4]`` net. With the merged file it
  read 1.2 aF less on the ``u_bank0/clk`` net than the file holds, which
  equals the three coupling capacitors at the bank's clock buffer input.
  The cause was not examined further, and the flow does not use that timer.
