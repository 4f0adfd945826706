036: Tiles lagging the top's mean
=================================

Run 033's hold cells were counted by the endpoint that each one serves, at global route:

.. code-block:: text

   6644 slice[*].u_output_stage1/D     parity out of the tiles
   6159 slice[*].u_input_stage1/D      framer bits
    842 lm_parity ports
    561 u_ahb/D                        AHB inputs
   ...                                 scan inputs and the rest, under 300 each

The parity paths out of the tiles were the largest share. After the tree the worst of them missed
hold at FF by 9 ps without a delay cell, while the paths into the tiles were the top's worst setup
paths (+0.3 ps at SS) and those out of them had 110 ps of setup to spare. A tile whose registers come
later than the top's mean helps both. Run 036 aimed each tile's registers at 30 ps after the top's
mean at SS and 12 ps at FF, with the tree stage's balance buffer. At SS the aim had to be larger,
because the tree builder places the tiles earlier against the top at FF than at SS (tile 0 at -5.9
ps at SS and -19.8 ps at FF before the buffer), and a buffer delays a tile about twice as much at SS.

=========================================  ==============  ==============
figure                                     run 033         run 036
=========================================  ==============  ==============
hold cells, tree stage                     3,650           3,200
hold cells, global route                   11,839          8,169
parity out of the tiles (036: final)       6,644           3,030
setup after the tree, SS                   +0.3 ps         +2.3 ps
hierarchy spread, SS, final                38.2 ps         69.1 ps
flow setup and hold, final                 +13.2, +0.9 ps  +7.5, -0.0 ps
flat timing, func SS                       (not run)       -16.7 ps
=========================================  ==============  ==============

The flow's own reading improved, but the flat check failed. Read flat, a port budget counts from the
mean over both levels' registers, and the tiles hold three quarters of them (33,480 of 45,421), so a
tile lag of 30 ps at SS moved the flat reference 22 ps later and took that from every framer bit's
setup. The flat skew, 113.8 ps, came within 6 ps of the 120 ps limit. A lag small enough for the flat reading at
SS does not reach the FF corner, where it counts, with one buffer that delays both corners.

Rejected: the committed flow aims the tiles at the top's mean again. Run 036 also carried the ECO
margins and the delay-cell raise of run 037, which are kept. The proposal had a design review
(*Design review*, findings T1 to T7).
