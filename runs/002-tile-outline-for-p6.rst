002: Tile outline for P = 6
===========================

The committed tile RTL has P = 6 (six lanes, five groups). Run 002 placed its netlist in the outline
that run 001 had sized for the P = 5 draft, and run 003 placed it in a new outline sized from its
own synthesis.

Cause
-----

The P = 6 netlist has 4,177 flops and 3,760.4 um2 of cells, 6% more than the draft. In the old outline
it placed at 59.3% utilization, which with the clock tree and repair still to come would end near 66%
after routing, against the 62% that the floorplan must give.

Fix
---

The outline is sized again from the P = 6 synthesis, and fixed in the floorplan script:

- cells 3,760.4 um2, plus 0.0729 um2 for each of 4,177 scan flops (304.5 um2);
- 16% for the clock tree and repair (the middle of the 8 to 24% seen on ASAP7), so 4,715 um2;
- at 62%, 7,605 um2 of core, taken as 1,142 sites by 463 rows (61.668 x 125.01 um, 7,709 um2);
- margins of 20 sites and 5 rows, so the die is 63.828 x 127.71 um (1:2).

Placement itself added 4.8% (timing-driven buffering and sizing) on top of the scan netlist, so the
tree and hold repair have 11 points left before the tile passes 62%.

Before and after
----------------

=======================  ===============  ===============
Run                      002              003
=======================  ===============  ===============
Die (um)                 61.99 x 123.93   63.83 x 127.71
Placed WNS (SS, func)    +21.3 ps         +25.4 ps
Placed TNS               0                0
Hold (ideal clocks)      -9.1 ps          -7.2 ps
Placed cell area         4,300.9 um2      4,286.0 um2
Utilization              59.3%            55.6%
Global-route overflow    (not run)        3 tracks
=======================  ===============  ===============

The M6 bands follow the new height: four bands of 166 tracks (664 of 1,995). The west and east edges
have 1,137 free M6 tracks for 386 and 321 pins.
