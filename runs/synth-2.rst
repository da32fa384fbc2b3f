synth-2: the top with clock gates and the smaller arithmetic
============================================================

Synthesis of the top on the RTL of commit 1dd337e, with the synthesis script
of commit 7bc06ab, which turns register enables into ICGx2 clock gates.

=====================  =========  =========
figure                 synth-1    synth-2
=====================  =========  =========
cells, macros apart    104,164    76,377
flip-flops             16,667     14,729
SLVT share             11.9%      10.6%
banned cells           0          0
=====================  =========  =========

The top is still 3.8 times its planned 20,000 cells and over the 60,000 that
the size check allows. `tmu:size` stands in signoff/pending with this figure.
