052: Why release 1.3's top took 20,089 hold delay cells
=======================================================

Release 1.3's top carries 20,089 hold delay cells against 8,548 in release 1.2, on the same top
scripts but for spare cells and a rebuilt tile. This run records where they are and why, before any
fix. ``flow/top/hold_classes.tcl`` counts the delay cells of a layout by the path class of the pins
they feed, and with ``HOLD_CLASSES_TIMING=1`` it routes the tree stage's placement globally as the
global route stage does and writes every end short of the 5 ps hold margin at FF, with its setup slack
at SS, its class and the cell density around it. It read run 049's build of release 1.2 and run 051's
of release 1.3, whose layouts are those of the releases:

.. code-block:: text

   FLOW_INPUT=5_1_global_route   (and 6_final)                       flow/top/hold_classes.tcl
   FLOW_INPUT=4_cts HOLD_CLASSES_TIMING=1                             flow/top/hold_classes.tcl

Where the cells are
-------------------

==========================================  ============  ============  ============  ============
delay cells                                 1.2, routes   1.2, final    1.3, routes   1.3, final
==========================================  ============  ============  ============  ============
framer bits into input stage 1              5,942         5,947         15,318        15,363
tile parity into output stage 1             1,443         1,443         3,713         3,713
input stage 1 into input stage 2            168           270           48            166
elsewhere (AHB, counters, line mapper,      788           888           509           847
scan)
all                                         8,341         8,548         19,588        20,089
of them HB1xp67                             0             0             18,750        18,775
==========================================  ============  ============  ============  ============

"Routes" is the layout after the global route stage's repair, "final" the final DEF. The stage's own
counts (8,334 and 19,585) leave out the few delay cells that were in the layout before it.

What the repair found
---------------------

Before the repair, on the routes' estimates, with the port budgets taken on placement estimates as the
stage takes them:

==========================================  ========================  ========================
ends short of hold at FF                    release 1.2               release 1.3
                                            (ends, worst, median)     (ends, worst, median)
==========================================  ========================  ========================
framer bits into input stage 1              3,082, -55.7, -39.9 ps    3,077, -67.9, -52.1 ps
tile parity into output stage 1             1,398, -31.1, -7.0 ps     1,963, -46.9, -13.6 ps
input stage 1 into input stage 2            165, -9.1, +2.3 ps        74, -14.7, +2.0 ps
elsewhere                                   692, -55.7, -2.7 ps       463, -49.4, -2.8 ps
==========================================  ========================  ========================

The framer bits hold against the reference register of the port budgets, the register nearest the
core clock's mean arrival, with no common clock path, so each bit's need is its register's offset
from the reference plus 5% of both latencies, the 8 ps of uncertainty and the flop's hold time:

================================================  ====================  ====================
worst framer bit and the budgets' reference       release 1.2           release 1.3
================================================  ====================  ====================
capture register                                  slice[4] data_q[189]  slice[2] data_q[63]
capture clock at SS, FF                           431.8, 284.3 ps       447.8, 303.7 ps
reference register                                slice[6] input stage  slice[2] output stage
                                                  2 data_q[379]         1 parity_q[58]
reference clock at SS, FF                         433.3, 279.7 ps       447.0, 293.7 ps
top's mean at SS, FF (routes)                     427.3, 275.0 ps       448.8, 296.3 ps
framer registers after the reference at FF        -9.4 ps               -2.6 ps
(median; tenth and ninetieth percentile)          (-14.9, -2.7)         (-12.0, +5.4)
================================================  ====================  ====================

The framer registers sit where they did against the top's mean, 5 ps ahead of it at the median in
both releases (-4.4 and -5.0 ps when the budgets are read again on the routes). What moved is the
reference: chosen on placement estimates, it landed 4.7 ps after the routed mean in release 1.2 and
2.6 ps before it in release 1.3, which costs every framer bit 7.3 ps. The mean itself came 21 ps later
at FF, which adds about 2 ps through the derates. So the median framer bit needed 12 ps more.

A delay cell costs about three times its FF delay at SS (HB4xp67: 34 and 105 ps). With 12 ps more to
give, 284 framer bits in release 1.3 needed more setup slack at SS than they had for the HB4xp67 steps
that the first pass offered (none in release 1.2). That pass, with only HB3xp67 and HB4xp67, started
from the worst ends. Its log (tools/logs/052-hold-repair.txt) shows it moving cells to make room
where the rows were full, until the worst setup slack had fallen from 44.8 to 0.5 ps, and then taking
the pass back because setup repair could not win the slack back at 4,540 ends; the next pass found the
rows full where 2,970 fixes wanted their cells.

The pass ended with 861 and then 2,304 cells, and the HB1xp67 pass filled the 4,095 ends still short a
small step at a time (16,325 cells). In release 1.2 the first pass put in 8,292 cells and left one end short. The worst ends
were the chain heads that scan_in drives (-88.7 ps in shift mode at SS) and the latest framer bits.

The rows
--------

The density map of the tree stage's placement (1 um squares, blue empty to red full) marks the ends
short of hold: white for framer bits, black for tile parity bits.

==========================================  ====================  ====================
cell area within 5 um of the ends short     release 1.2           release 1.3
of hold (mean, median, um2 per um2)
==========================================  ====================  ====================
framer bits into input stage 1              0.587, 0.600          0.637, 0.646
tile parity into output stage 1             0.318, 0.307          0.343, 0.329
input stage 1 into input stage 2            0.393, 0.373          0.415, 0.402
elsewhere                                   0.556, 0.563          0.549, 0.557
==========================================  ====================  ====================

The framer bits' registers line the west strip at the die's edge, where release 1.3 placed 5 points
more cell area around them than release 1.2, and that is where the first pass had to move cells. The
map is release 1.3's (release 1.2's is ``doc/images/top_hold_density_1_2.png``); the dense block at the
south edge is the AHB interface and the counters.

.. image:: ../doc/images/top_hold_density_1_3.png
   :width: 360

The tree
--------

===============================================  ====================  ====================
top's clock tree, clk                            release 1.2           release 1.3
===============================================  ====================  ====================
buffers built by the tree builder                312                   263
copies of clock gates                            384                   416
buffers from clk to the core clock mux           2                     3
mean arrival at the top's registers, SS, FF      421.8, 268.8 ps       435.3, 282.8 ps
  on the routes                                  427.3, 275.0 ps       448.8, 296.3 ps
tile pins at SS on the routes (tile 0, tile 4)   259.8, 243.3 ps       273.1, 245.9 ps
tile insertion at SS (view)                      175.9 ps              179.6 ps (183.2
                                                                       at tiles 4 and 5)
tiles 4 and 5 against the mean at SS, FF,        -5.3, -11.7 ps        -44.1, -41.8 ps
  before the balance buffer
  after it                                       no buffer             -11.3, -25.8 ps
===============================================  ====================  ====================

The builder did not double the buffers in release 1.3's build: it made 263 against 312. The figure of
559 in run 050 came from an earlier build of that run, on a tile with spare cells and release 1.2's
table, which we did not keep. What moved in release 1.3 is the shape of the tree: a third buffer ahead
of the core clock mux, and fewer, longer stages below it (three of 45 to 56 ps at FF on the worst
framer bit's clock path, against one in release 1.2), whose routes came out 14 ps later than their
placement estimates against 6 ps in release 1.2. The tiles' views moved their clock pin load from 9.99 to 9.50 fF and their insertion by
4 to 8 ps at SS. The builder aims a tile pin at its latest register, and it left tiles 4 and 5, fed
from the nearest row buffer, 44 ps early at SS and 42 ps at FF. The one RVT buffer that the balance
could put before them adds twice as much at SS as at FF, so after it tiles 4 and 5 stayed 26 ps early at
FF. The tile parity paths took 2,270 more delay cells than in release 1.2.

Cause
-----

- The framer bits' need rose by 12 ps at the median, 7 ps of it from the reference register that the
  port budgets took on placement estimates and 2 ps from the later tree. At 284 bits it left no setup
  for the first pass's large delay cells, the pass stopped where the rows were full, and the HB1xp67
  pass filled the bits one small step at a time.
- Tiles 4 and 5 came 42 ps early at FF out of the tree builder, and the single RVT balance buffer
  could take only 16 ps of it back there.
- Both depend on the tree and on where the reference lands, which is why the count moved with each
  tile build of run 050 (7,861 to 19,585).

The top's static drop
---------------------

Release 1.3's functional drop at 1 x rose from 1.251% to 1.533% with 1.4% more power. ``flow/drop_report.py``
reads a power run's drop map and current with the layout's DEF:

.. code-block:: text

   python3 flow/drop_report.py build/power/ldpc_top-func --def build/ldpc_top/6_final.def \
       --against OTHER_BUILD/power/ldpc_top-func --against-def OTHER_BUILD/ldpc_top/6_final.def

=============================================  ======================  ======================
at the worst VDD node, functional, 1 x         release 1.2 (run 049)   release 1.3 (run 051)
=============================================  ======================  ======================
cell within 1 um                               BUFx8 data buffer,      clock leaf buffer
                                               5.6 uA                  BUFx16f, 85.3 uA
drop there                                     3.93 mV, 0.561%         10.73 mV, 1.533%
current within 5 um                            176.9 uA                307.9 uA (clock 85.3,
                                                                       hold cells 1.1)
=============================================  ======================  ======================

The buffer, ``clkbuf_leaf_13__14858_`` at (18.9, 466.6) um, stands at the east end of a west-strip
row, 2.40 um past the row's last M2 to M5 via stack at x = 16.5 um. Its whole current crosses 2.4 um of
18 nm M1 and M2 rail (27.9 ohm/um in parallel, 67 ohm, 5.64 mV) and the stack (20.2 ohm, 1.52 mV),
while the grid from M5 to the bumps adds 3.58 mV. The next M5 strap east is at 86.7 um, past the tile,
the M6 straps there end at x = 17.47 um on the M7 strap, and the nearest VDD bumps are 35.9 and
45.4 um away. The grid itself did not change (8 of 58,825 VDD shapes differ, 28 um away). The buffer
drives 22 pins on both sides of tile 6 (x = 1.3 to 87.1 um), three times a usual leaf's current, and
the tree builder put it at the strip's row end next to the tile. Release 1.2's own worst node was the
same case at the middle channel's west end (a BUFx16f 2.24 um past its row's last stack). Every row
end next to a tile runs 1.4 to 4.1 um past its last stack. Moving the three buffers over 1.3% (this
one, clkbuf_2_0_0 and, on VSS, clkbuf_leaf_10) onto their stacks in a copy of run 051's layout, and
routing their five nets again, gave 1.219% on VDD and 1.140% on VSS; that copy was not timed.

Not checked here: the shift mode's ends at FF are in the table with the func ones (worst of either);
the shift mode's misses at SS (the chain heads) are not in the table.
