037: ECO margins on sign-off's extraction and the delay-cell raise
==================================================================

With the flow's timing now equal to sign-off's (run 033), the ECO stage's margins were set for 5 ps
left at sign-off. Run 036's layout, with a hold margin of 7 ps and a setup margin of 8 ps, still
ended at +0.0 ps of hold at FF. Its worst framer bits all lay in slices 4 and 5:

.. code-block:: text

   slice[4].u_input_stage1.data_q[25]$_DFF_P_/D   hold_FF -0.0  setup_SS 37.0
   slice[4].u_input_stage1.data_q[153]$_DFF_P_/D  hold_FF  0.0  setup_SS 37.0
   slice[5].u_input_stage1.data_q[167]$_DFF_P_/D  hold_FF  0.5  setup_SS 35.0
   ... 299 framer endpoints under 5 ps of hold at FF

Each had over 30 ps of setup at SS, but the smallest delay cell that hold repair adds takes about 33
ps at SS, so repair gave up on them. The ECO stage now has a raise step, the mirror of its
trim: where an endpoint holds short of the margin, the delay cells on its path step up to the next
slower one (HB1 to HB4, each in its LVT and then RVT flavour) as long as its setup stays above the
setup margin. The routed nets that the stage touches then lose about 4 ps of hold against the
estimates on which it judged them.

===========  =============  =============  ============  ============  ============  =============
run          tiles          margins        raise steps   setup, SS     hold, FF      flat, func
===========  =============  =============  ============  ============  ============  =============
033          at the mean    15, 5 ps       (none)        +13.2 ps      +0.9 ps       (not run)
036          lagging        8, 7 ps        (none)        +7.5 ps       -0.0 ps       SS -16.7 ps
037a         lagging        8, 7 ps        529           +6.7 ps       +3.0 ps       SS -16.7 ps
037b         lagging        10, 10 ps      818           +2.5 ps       +2.7 ps       (not run)
037c         at the mean    8, 7 ps        446           +7.9 ps       +4.0 ps       SS -6.7, FF -0.0 ps
037d         at the mean    15, 7 ps       445           +13.0 ps      +4.1 ps       SS -1.1, FF -0.0 ps
037f         at the mean    15, 9 ps       682           +1.0 ps       +3.8 ps       (not run)
===========  =============  =============  ============  ============  ============  =============

Setup and hold are the flow's final figures, which equal sign-off's within 2 ps (run 033). Larger
margins (037b, 037f) made the stage's repairs larger and its rerouted nets worse on both sides. Run
037d is the committed flow, and its worst framer bits end at +4.1 to +4.7 ps of hold with 31 to 33 ps
of setup at SS. They are short of 5 ps because the stage routes their nets again after judging them;
an RVT cell for an LVT one of the same size needs no new route, but their delay cells were RVT
already.

Flat timing
-----------

Read flat, the port budgets count from the register nearest the mean over both levels. After
extraction the tiles' registers lie 9 to 21 ps after the top's mean at SS and -12 to +14 ps at FF
(run 037c), and tiles 2 to 7 carry no balance buffer that the ECO stage could take out. The flat
reference then falls on a tile register (``slice[2].u_tile/u_rotator_array.rotated_q[168]`` at FF),
and two kinds of port path read worse than at sign-off:

- framer bits at SS, by about 0.74 of the tiles' mean offset; a setup margin of 15 ps leaves them
  1.1 ps short;
- the line mapper's outputs at FF, by about 13 ps; ``lm_parity[1336]`` holds at +13.4 ps in the flow
  and at 0.0 ps flat.

Raising the framer bits' setup margin further would take their hold at FF down. Aiming the tiles'
clock pins 12 ps earlier at the tree stage, as a latency built as skew (run 037e), made the tree
builder delay the whole tree by 78 ps (mean arrival 733.7 ps at SS) and miss setup by 47.5 ps; it was
stopped at the tree stage.

Both misses come from the port budgets' reference, not from the tile views: read flat with the
top's hand-off constraints, which name the top register nearest the top's mean as sign-off and the
timing views do, run 037d passes in every mode (func SS setup +13.2 ps, FF hold +4.4 ps), within
0.3 ps of the hierarchical figures. The specification now fixes that reference (Clocks and modes),
``make flat-timing`` reads the hand-off constraints, and ``make flat-timing-both-levels`` keeps the
other reading, which is reported and not judged.

Hold cells
----------

Run 037d carries 16,408 delay cells: 6,644 on the parity out of the tiles, 6,182 on the framer bits,
1,009 on the line mapper's outputs, 561 on the AHB inputs and the rest under 300 each. Two causes
keep the count far from the few thousand that review finding R3 hoped for:

- every framer bit needs the derate over the whole tree (34 ps at FF) plus 8 ps of uncertainty and
  the library's hold, more than the largest delay cell, whatever the bit's register does (run 035);
- the tree builder places the tiles about 15 ps earlier against the top at FF than at SS, so the
  paths out of the tiles need delay at FF while they have over 100 ps of setup at SS (run 036).
