050: Release 1.3 layouts: amended table, spare cells and pin access
===================================================================

Release 1.3 rebuilds every layer of both levels from RTL that holds the amended code table
(information column 13, circulant 1 shifts by 13), adds spare cells at both levels and changes the
tile's pin access so that its abstract has no obstruction within the end-of-line keepout of a pin
shape. The three changes were built apart, at 8 threads each, and then together at commit 6295398.

Amended table alone
-------------------

Synthesis of the amended RTL gives 25,137 cells against release 1.2's 25,058 (3,769.3 against
3,760.4 um2). The committed flow then stopped at the tile's global route gate:

.. code-block:: text

   FIGURES ldpc_tile 5_1_global_route ... utilization 0.619 cells 30390 ... overflow 1
   comment: capacity:19 usage:20 congestion:1
   bbox = (26.2200, 85.5000) - (26.7900, 86.0700) on Layer -
   Error: global_route.tcl, 41 global route overflows by 1 tracks

The first route of the stage had no overflow. The repair at global route added 294 cells, and the
incremental route that follows left one vertical edge a track over. A second route of every net in
place of the incremental one left three. Release 1.2's tile passed the same gate at 61.2%, so the
amended netlist, a little larger after repair, lands on the margin that run 009 describes.

Spare cells and pin access together
-----------------------------------

With 32 spare clusters (448 cells, 64.9 um2) and the pin access blockages, the tile reached global
route at 62.2% and overflowed by two tracks after repair, at two vertical edges away from the
clusters. Run 009 set global placement to aim at 90% of the adjusted capacity, to leave room for what
comes after placement. Here the tree and the repairs add about 700 cells, so we lowered the aim to
85%. Both the amended tile alone and the tile with spares then route without overflow:

=====================================  ===============  =================  ================
tile                                   aim 90%          aim 85%            setup at GR (SS)
=====================================  ===============  =================  ================
amended table                          1 track over     0                  +11.4 ps
amended table, spares and pin access   2 tracks over    0                  +14.8 ps
=====================================  ===============  =================  ================

A lower routing adjustment (0.24 instead of 0.25) also cleared the first case and left one track at
0.22, so it was not taken: the adjustment moves placement too, and the results did not follow it.

The pin access geometry took several tries. Blocking V5 alone left 726 cut shorts, since the pin
access search does not see a blocked cut, so the metal on the far side of each cut is blocked too.
A blocked M5 strip drawn at the design rule width was held to wide-metal spacing by sign-off's
routing check (409 markers), so the strips end 72 nm short of the first free track, at 0.456 um.
Most track block lengths tried left 1 to 3 tracks of overflow in the tile's core. The track blocks
end at 1.12 um, where the tile routed without overflow, and each side edge keeps one M5 track on which
the pins' wires drop.

Top
---

The first top with spare cells, built on a tile with spare cells but release 1.2's table and pin
access, missed setup by 7.9 ps at SS. The same top on release 1.2's tile met +15.0 ps, so the top's
spares were not the cause. The tile's new views moved its clock pin load from 9.99 to 9.50 fF and its
insertion by 5 to 8 ps, and the top's tree came out with 559 buffers instead of 312. On the tile of
commit 6295398 the top's flow ends at +14.0 ps of setup at SS and +7.0 ps of hold at FF, with no
router marker in its route and ECO stages.

Hold delay cells at the top
---------------------------

Every top build of this run met hold, but the number of hold delay cells that the top's repair at
global route put in moved with the tile it was built on:

============================================================  ==============  ================
top build                                                     hold cells      setup at the end
============================================================  ==============  ================
release 1.2 (run 049)                                         8,334           +15.3 ps
spare cells, on a tile with spares and release 1.2's table    7,861           -7.9 ps
spare cells, on release 1.2's tile                            9,272           +15.0 ps
pin access only, release 1.2's table, no spare cells          12,777          +12.8 ps
first merge (amended table, spares, first pin access)         12,829          +11.9 ps
commit 6295398                                                19,585          +14.0 ps
============================================================  ==============  ================

At commit 6295398 the first pass, with HB3xp67 and HB4xp67, had to move cells to make room.

It found 5,577 endpoints short of hold, and making room for its cells took the worst setup slack
from 44.793 to 0.453 ps. It put in 861 cells; with 4,540 endpoints taking setup slack that setup
repair had to win back, and the rows packed where 2,970 fixes wanted their cells, the pass was taken
back, and the next put in 16,325 (``tools/logs/050-hold-repair.txt``).

In release 1.2 the same pass put in 8,292 cells and left one endpoint short. The second pass, with
HB1xp67, then filled the bits one small step at a time, and the final top holds 18,775 HB1xp67 cells
among its 20,089 hold delay cells. We did not find why the tile's new views move the top's repair this
far within this run; the pre-repair hold at FF was -67.9 ps against -55.7 ps in release 1.2, and the
top's mean clock arrival at SS moved from 406.8 to 413.7 ps. The count is a listed miss of release 1.3.

Results at commit 6295398
-------------------------

================================================  =========================  ===================
figure                                            tile                       top
================================================  =========================  ===================
setup, SS (flow)                                  +29.4 ps                   +14.0 ps
hold, FF (flow)                                   +10.1 ps                   +7.0 ps
router markers                                    0                          0
routed utilization                                62.4%
spare clusters, cells, area                       32, 448, 64.9 um2          59, 531, 63.7 um2
tile sign-off (trial run), setup SS / hold FF     PASS, +29.6 / +10.0 ps
pin shapes with an obstruction in their keepout   0 (362 in release 1.2)
================================================  =========================  ===================

The tile's sign-off found no structure, equivalence or rtl fault with the spare cells in: the tied
spare flops, which have no match in the RTL, are compared in functional mode with ``scan_en`` at 0,
and needed no ``[[allow]]`` or ``[[inserted]]`` entry. The project's own equivalence run at the top
found no partner in the RTL for the spare flops and ended without an answer, so the top's proof
against the RTL leaves the spare cells out of its copy of the placed netlist; the steps across the
tree compare them register by register.

Not checked here: the top's sign-off, which run 051 made.
