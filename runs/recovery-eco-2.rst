Power recovery on the rebuilt 1.1 top (run recovery-eco-2)
==========================================================

After the AHB slave's first-cycle fix (run reset-first-1) every top was built
again from synthesis, so the recovery of release 1.2 ran on a new 1.1 top. The
scripts, margins and settings are those of run recovery-eco-1, attempt C.

Start
-----

The rebuilt 1.1 top has 112,009 placed cells against 110,768 before. Most of
the difference comes from the frozen top: its new placement and repair left
109,258 cells against 108,081, with 77,873 cells in synthesis against 78,077.
The kit update's ECO and the 1.1 patch then added about as many cells as they
did before (190 and 2,561 against 166 and 2,521).

Recovery
--------

==========================================  ===============  ===============
step                                        recovery-eco-1   recovery-eco-2
==========================================  ===============  ===============
hold buffers removed                        4,160 in five    4,242 in four
                                            batches          batches
cells sized down or to a slower flavor      22,744           22,293
cells new, resized or moved by the rounds   \-               2,148, 93 and 7
placed cells after the rounds (sign-off)    107,414          108,550
setup at SS, rounds' timer                  +16.9 ps         +17.7 ps
hold at FF, rounds' timer                   +11.1 ps         +11.1 ps
==========================================  ===============  ===============

The first round's repair found 5 slew violations and 14 long wires, and
inserted 778 buffers in 777 nets, reporting 1,468 nets into or over blocks
that need sharper edges. Sign-off's size check on the result::

    FAIL  goals        1 of 7 items passed, 0 s
            fail placed_cells: 1.0855e+05 (at most 1.08e+05)

so release 1.2 misses its cell goal by 550 cells on the rebuilt top. A
sign-off run of the power check alone gives 173.74 mW at full load, of which
the top's standard cells take 44.56 mW, within the goal of 44.8 mW.

Attempt E
---------

The sizing step already keeps the drivers of the blocks' inputs. Attempt E
kept the drivers of every net whose pins' box meets a block as well (3,971
nets), on the view that the round's buffers follow the sized drivers. It sized
20,926 cells in place of 22,293, and the first round still inserted 738
buffers in 738 nets, with 1,415 nets over blocks reported. The result had
108,513 placed cells. The buffers follow the removed hold buffers, which on
these nets also served as repeaters, and not the sizing, so the change was
taken out again.

Open
----

Release 1.2 stays unreleased, with its cell goal missed by 550 cells on the
rebuilt top. Fewer cells would need fewer hold buffers in the frozen top's
own repair, or a removal step that also replaces a hold buffer on a net over
a block by the repeater that the round puts back. Neither was tried.
