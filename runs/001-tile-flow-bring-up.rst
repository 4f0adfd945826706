001: Tile flow bring-up
=======================

The first pass of the tile through synthesis, floorplan, scan swap, global placement, chain stitching
and detailed placement ran on the draft tile RTL at P = 5, before that RTL was committed. It set the
shape of the flow; its figures were replaced by run 002.

What we decided
---------------

- Reserved bands: four M6 bands of 161 tracks each (644 of 1,936, one third), spread evenly over the
  height. Each is a routing blockage on M6, and the grid generator leaves its M6 straps out of them,
  as the floorplan's check confirms. The abstract LEF, written after the blockages are removed, has
  no M6 shape there.
- Pins: the M6 straps run east to west over the whole width, so the west and east pins go on the
  M6 tracks that neither a strap nor a band takes, 1,104 of them. A horizontal layer cannot take a
  pin on the south edge, so the clock, reset, scan enable and the scan ports sit on M5 there.
- Scan outputs: each chain leaves through a lockup latch that opens at the falling edge. A budget of
  half the period from the rising edge failed by about 100 ps in shift, so the tile keeps half of the
  window between the falling and the next rising edge (output delay 75% of the period, counted back
  from the next falling edge), which the early sign-off check reads as a 50% budget.
- The scan enable got its buffer tree from timing-driven placement (about 40 buffers, up to 46 loads
  each), so design repair needs no extra step for it.

Figures
-------

=======================  ==========
Synthesized cells        23,671
Synthesized area         3,543.5 um2
Placed WNS (SS, func)    +39.2 ps
Placed hold (ideal)      -7.3 ps
Utilization at placing   55.8%
=======================  ==========

Every stage took under 5 s on 8 threads.

Not checked: routing, the clock tree and hold, which come after placement.
