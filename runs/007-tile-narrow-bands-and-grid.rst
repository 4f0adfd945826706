007: Narrow M6 bands and the tile grid
======================================

The four wide M6 bands became 16 narrow ones, so that each bus bit of the top crosses the tile near
its own bit slice and no cell is far from an M6 strap. The tile grid was then sized for its share of
the static drop.

Bands
-----

The tile has 1,995 M6 tracks. Each band holds 42 tracks (2.69 um), 672 in all (33.7%). The 15 gaps
between bands hold 78 tracks each, and the edge gaps 76 at the south and 77 at the north, so the bands
repeat every 120 tracks (7.68 um). Each gap holds one VDD and one VSS M6 strap (0.288 um, 0.096 um
apart), centred and on tracks, 17 pairs in all. The floorplan now stops if a gap holds other than one
strap of each supply; with 72-track bands it stopped at ``0 M6 VSS straps between y 0.0 and 2.928 um``.
The side pins have 1,121 free M6 tracks (1,087 before the straps were put on tracks).

Grid sizing
-----------

We assume 55 mW for the functional workload at TT and 0.7 V, so 78.6 mA a rail over 7,709 um² of core,
and the tile's share of 0.8% (5.6 mV a rail). Sign-off feeds the tile at its M6 pins, so the drop is
that of M1 and M2 rails, the via stacks to M5, M5 across a band and the vias to M6. Sheet and cut
resistances are the platform's extraction figures (M5 0.463 ohm a square, V5 11.8 ohm a cut).

With the old M5 straps (0.12 um, a pair every 5.4 um) a hand estimate gave about 0.9 mV in the rails,
0.6 mV in the stacks, 1.6 mV along M5 and 2.5 mV in the two-cut V5 arrays: 5.6 mV, the whole share.
The new stage script ``flow/ir.tcl`` measures it: every cell toggles at one rate chosen so that the
tile draws 55 mW at TT, and the solver feeds each net at its M6 pins. Each grid ran through the clock
tree of the same flow:

==========================  ==============  ==============
M5 straps                   VDD drop        VSS drop
==========================  ==============  ==============
0.12 um every 5.4 um        0.95%           1.02%
0.216 um every 5.4 um       0.66%           0.67%
0.312 um every 5.4 um       0.63%           0.59%
0.216 um every 4.32 um      0.52%           0.56%
0.12 um every 2.7 um        0.43%           0.50%
0.12 um every 2.592 um      0.48%           0.45%
==========================  ==============  ==============

The first row was measured at 53.6 mW, the others at 55.0 mW. Wider straps help little, since V5 and
the rails stay as they are; a closer pitch shortens the rails and halves the current of each stack and
each V5 array. We took 0.12 um straps every 2.592 um (54 M5 tracks, 48 sites), each strap on an M5
track. Run 009 later moved each VSS strap half a pitch from its VDD strap. On the routed tile:

.. code-block:: text

   power 0.0549 W at a toggle rate of 0.693, supply 0.700 V, limit 0.80%
   VDD: 3.64 mV, 0.520% at clkbuf_leaf_9__04183_ (22.0320, 89.6400)
   VSS: 3.96 mV, 0.566% at clkbuf_leaf_10__04183_ (23.0040, 97.4700)

The worst cells are clock leaf buffers in the middle of a band. At 120 mW the same check fails
(0.953% and 0.997%), which is how it was seen to fail. The M5 straps take about 15% of the M5 tracks.

Unconnected supply pins
-----------------------

The first measurement warned that 4,185 instances drew no current (PSM-9092): the scan flops made by
the swap, and later every cell that a stage added, had no supply connection. Every stage now runs
``global_connect`` before it saves.

Placement
---------

============================  =============  =============
Run                           004            007
============================  =============  =============
Bands                         4 x 166        16 x 42
M5 straps                     0.12 / 5.4 um  0.12 / 2.592 um
Placed WNS (SS, func)         +41.0 ps       +31.9 ps
Overflow at placement         3 tracks       2 tracks
============================  =============  =============

The 9 ps lies within the spread between placement draws that run 004 found. Not measured here: the
drop with the workload's own activity, which sign-off's ir check gives.
