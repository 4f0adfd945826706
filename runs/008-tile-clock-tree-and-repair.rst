008: Tile clock tree and two-corner repair
==========================================

The new stage ``4_cts`` builds the tree, reads the constraints again so that the port budgets count
from the tree's mean arrival, repairs setup and hold with the SS and FF libraries loaded as two
corners, and places the new cells.

Tree
----

The clock reaches 4,185 registers, 4,177 of them behind the six clock gates of the RTL (1,639, 961,
510, 324, 321 and 321 flops) and the rest, with the eight lockup latches, straight from the pin. The
tree uses BUFx4, BUFx8 and BUFx12 (RVT, root BUFx12). Clock wires are estimated as M5, whose
resistance is about a third of the platform's default clock value, and routed on M4 to M6. The tree
builder takes a bound of 40 ps on skew and aims at 60 ps of slew, both at SS.

The tree builder's summary (``tools/logs/008-tile-clock-tree.txt``) gives 4,185 sinks under 137 leaf
buffers, and a latency of 267.5 to 274.7 ps with 7.3 ps of skew and a largest slew at a register of
60.2 ps.

Skew here is the spread of the flops' arrivals, each taken midway between early and late, as
sign-off measures it. The gated branches come out balanced against each other (FF, after the tree):

=====================  =====  =========  ===========
registers              count  mean (ps)  spread (ps)
=====================  =====  =========  ===========
stager input register    384      139.4   133 to 142
rotator array          1,701      134.7   132 to 137
syndrome memory        1,284      135.7   131 to 142
closure                  352      134.7   130 to 137
output                   321      134.6   131 to 137
=====================  =====  =========  ===========

Hold at the input ports
-----------------------

The first repair inserted 1,475 hold buffers. Before repair only 397 ends missed hold at FF, and 385
of them were the stager's input register behind ``in_data``:

.. code-block:: text

   Startpoint: in_data[308] (input port clocked by clk)
   Endpoint: u_stager.data_q[308]$_DFF_P_
     125.4   u_syndrome.slot_q[238]$_DFF_P_/CLK   (reference pin, early)
     135.6   data arrival time
     153.3   u_stager.data_q[308]$_DFF_P_/CLK      (late)
       8.0   clock uncertainty
       8.3   library hold time
     -34.1   slack (VIOLATED)

The skew is not the cause: the input register sits 4 ps over the mean. The minimum input delay is 0
at the tree's mean arrival, so each input bit must hold against the 5% early and late derates on a
140 ps tree (about 14 ps), the hold time and the uncertainty, less its port buffer: about 35 ps with
the 5 ps hold margin. BUFx2, the smallest buffer that the flow allows, gives 13 ps at FF, so repair
strung about four on each bit, 1,540 cells beside the west pins.

Hold repair alone may now use the delay cells HB3xp67 and HB4xp67 (34 to 40 ps at FF), which stay
barred for every other step. A single cell then covers an input bit.

=========================  ==============  ==============
Run                        first tree      008
=========================  ==============  ==============
Hold cells at the tree     1,475           826
WNS SS after the tree      +13.8 ps        +23.7 ps
Hold FF after the tree     +9.3 ps         +6.2 ps
Skew SS / FF               7.6 / 10.2 ps   14.8 / 12.8 ps
Utilization                57.9%           58.0%
=========================  ==============  ==============

The first column ran on the floorplan of run 007 and the second on the final flow (runs 009 and 010
changed placement), so the slacks differ by more than the hold cells alone. Routed, the skew is
19.4 ps at SS, 16.1 ps at TT and 14.6 ps at FF, and the worst clock-pin slew at TT is 43.0 ps.

Not checked: whether the top, timed flat, needs more than the 5 ps hold margin kept here.
