006: Top placement bring-up
===========================

The first top layout ran from synthesis through detailed placement with the tile views of run 004
(63.828 x 127.71 um). The die follows from that outline: strips of 20.034 um west and east, a middle
channel of 11.988 um, row channels of 11.88 um and a south strip of 30.24 um give 179.712 x 576.72 um.

The flow is synthesis with the tile as a black box, the floorplan (tiles, taps, pins, grid), the scan
swap, global placement inside fences, chain stitching into the existing lockup latches, then repair
and detailed placement. The whole top takes 51 s on 8 threads, of which global placement takes 28 s.

Causes and fixes
----------------

- One fence over the whole height of a strip let the placer spread each fence evenly, and the stages
  that cross a tile slid into the next row: 3,960 of 11,264 stage flops lay outside their tile's
  row. One fence for each strip and tile row brought that to none.
- Synthesis leaves the logic between the flops without names, so it follows its fenced neighbours
  by vote. Ties first put the slave's ENABLE muxes into the west rows, 400 um from their flops
  (hresetn missed by 200 ps). Cells that a gate drives now weigh most.
- Fences in the router are closed to all other cells, so the timing-driven repair inside the fenced
  pass put its buffers into the row channels under the tiles. The fenced pass now leaves the netlist
  alone, the fences come off, and an incremental timing-driven pass buffers from there.
- The scan swap makes new flops, which drops their fence, so the fences are made at global placement.
- The core reset reaches control flops all over the die. One round of repair left its tree 40 to
  150 ps short, depending on where legalisation put the buffers; a second round after legalisation
  and the incremental pass closed it.
- The constraints first missed renamed synchroniser flops (their count check stops the SDC now), and
  scan links between clk and hclk flops needed a crossing bound rather than a false path.

=====================================================  ==========  ===========
Placement                                              WNS (SS)    TNS
=====================================================  ==========  ===========
row fences, one repair round, scan inputs false        -37.4 ps    -161.3 ps
votes weighted by the cells a gate drives              -28.6 ps    -79.5 ps
scan links bounded as crossings                        -126.0 ps   -567.9 ps
two rounds of repair                                   -7.4 ps     -19.8 ps
incremental timing-driven pass after the fences        +37.7 ps    0
=====================================================  ==========  ===========

Result
------

::

    FIGURES ldpc_top 3_place wns_ps 37.7 tns_ps 0.0 hold_ps -7.0 cell_area_um2 72126.6
            utilization 0.696 cells 47610 overflow 0
    FLOORPLAN TARGETS PASS ldpc_top

The top's own cells take 6,915 um2, 18% of the area beside the tiles. Eight chains of 1,525 and 1,526
flops run from scan_in[i] into lockup latch i. After placement 103 of 11,416 stage and control flops
lie outside their fence, most of them tile controls that moved towards their tile's clock pin.
Capture mode meets setup; hold is at -7.0 ps with ideal clocks, before the tree.

Shift mode misses by 536 ps on 24 scan inputs of tiles: the links of the tile chains that run between
tile rows (tile 4 to tile 1 is 354 um). The tile's timing view gives scan_out a rising-edge arc of
179 ps through its lockup latch, so such a link gets one phase step of 625 ps less 75 ps of
uncertainty. This stage repairs func only and writes both modes to ``reports/3_place.modes.txt``; a
trial repair with a shift scene added brought shift to -53 ps and kept func met.

The early sign-off run passed lock, taps, exceptions, constrained and sdc in all three modes. It notes
that the false paths on the tile chain links outside shift are inside one clock and need a proof.

Not checked
-----------

Clock tree, hold repair, routing, the buses over the tiles' M6 bands (the tile's abstract comes from
its placement and has no obstructions for its own wiring yet), shift-mode closure and equivalence.
