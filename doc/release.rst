========
Releases
========

Release 1.5
===========

Release 1.5 gives every clock gate of the top ``scan_en`` as its test enable, as the tile's gates
have, so that each gate follows its enable in capture and a capture pattern can see a stuck enable
(design review, finding E1). The tile is release 1.3's: its final DEF and views are equal by hash to
run 051's. Release 1.5 is the design, flow and checks of commit 9c2630a, on which run 056 rebuilt both
levels from RTL on a clean clone with an empty build folder and signed them off. The commits after it
change only documents, run records, pictures, the power tables and the sign-off record that run 056
wrote. No target of the specification and no locked limit changed. The top bench gains its capture
run; the other bench files are release 1.3's.

What changed
------------

- RTL: the top's 42 clock gates (each tile's gate, input stage 2, both output stages, the eight
  counter gates, the shadow gate and the BLOCKS copy gate) take ``scan_en`` in place of ``test_mode``
  as their test enable. In capture, with ``clk`` and ``hclk`` running, the block now works as in
  function mode; before, the counters, shadows and BLOCKS copies loaded at every edge.
- Constraints: the capture mode's false path to the gates' enables is gone, so the enables are timed
  in capture as in function mode. ``make exception-premises`` requires ``scan_en`` on every gate of both
  levels.
- Top bench: a capture run, which fails on release 1.4's RTL at its first BLOCKS read. The gate checks
  judge the gates whenever ``scan_en`` is low, and the fault top_tile_gate_test_mode is caught by the
  capture run.
- Top flow: each of the RTL's gates with more than 64 registers is split into copies, one for each
  group of at most 32 nearby registers, before the tree is built. With the new placement the tree
  builder had left seven large gates whole, and the tree came 85 ps later (run 055). The start and
  valid registers' clock buffers are kept within 25 ps of the port registers' mean, since sign-off
  bounds that skew at 33.9 ps (run 056).

Before and after
----------------

============================================  ======================  ======================
figure                                        release 1.4 (054)       release 1.5 (056)
============================================  ======================  ======================
tile setup at SS / hold at FF                 +29.6 / +10.0 ps        +29.6 / +10.0 ps
top setup at SS / hold at FF                  +18.6 / +7.0 ps         +14.4 / +6.7 ps
flat, top's register: setup SS / hold FF      +18.4 / +5.6 ps         +15.3 / +5.3 ps
flat, both levels: setup SS / hold FF         +3.7 / +5.6 ps          +4.4 / +5.3 ps
skew across the hierarchy, SS / FF            101.0 / 67.7 ps         83.5 / 67.1 ps
``clk`` at the top's registers, SS mean       402.6 ps                401.9 ps
top placed cells (spare cells apart)          46,504 + 531            46,988 + 531
hold delay cells at the top                   7,585                   8,173
clock gate cells at the top                   446                     708
top cell area                                 7,661.5 um2             7,794.8 um2
top's own power, functional (spares in it)    46.61 mW (0.11)         47.59 mW (0.11)
top power, functional, tiles included         279.77 mW               280.75 mW
static drop at 1 x: tile / top, functional    0.425% / 1.218%         0.425% / 1.219%
drop summed at 1.25 x: functional / phase 0   2.053% / 2.700%         2.054% / 2.702%
flops clocked by the scan check's capture     32,894                  15,491
============================================  ======================  ======================

For a chip integrator
---------------------

- The top's views are new: GDS, LEF, Liberty, netlists, SPEF, SDC and the clock latency table. The
  tile's are release 1.3's, byte for byte.
- The top's ports, pin order, outline, supply pins and port budgets are unchanged, and so is the
  encoder's function in function mode. The top's constraints lose one exception in capture mode.
- Test: in capture every clock gate of the top follows its enable. A pattern that relied on a tile's
  gate being open in capture must load the tile's gate enable register
  (``slice[k].u_control.gate_enable_q``) with 1, as patterns do for the tile's own gates. Shift is
  unchanged.
- The spare cells of both levels stand where they stood in release 1.3, and the spare-cell lists are
  unchanged.

Rebuilding release 1.4
----------------------

Release 1.5's tree builds release 1.5 alone. Release 1.4 is rebuilt at commit 924ed86 from an empty
build folder by the steps of run 054; run 055 rebuilt its top there and got run 054's final DEF
again, equal by hash.

Runs
----

=======================================  ===========================================================
run                                      what it ran
=======================================  ===========================================================
055                                      the top with its gates on ``scan_en``, the tree's cause, the
                                         trials and the gate copies, on release 1.3's tile
056                                      ``make -k -j2 signoff SIGNOFF_ARGS=--record``, ``make handoff
                                         handoff-check``, ``make power``, ``make
                                         flat-timing-both-levels``, ``make tile-hash`` and ``signoff
                                         run --release`` on each level, on clean clones at commits
                                         ec50187 (the top failed its port skew) and 9c2630a
=======================================  ===========================================================

Release 1.4
===========

Release 1.4 recovers the top's area and power at the cause of its hold delay cells, removes the cause
of its static drop rise and gives the top an abstract on whose pins a chip's router lands. The tile is
release 1.3's: its final DEF and views are equal by hash to run 051's. Release 1.4 is the design, flow
and checks of commit 924ed86, on which run 054 rebuilt both levels from RTL on a clean clone with an
empty build folder and signed them off. The commits after it change only documents, run records,
pictures, the power tables and the sign-off record that run 054 wrote. No target of the specification
and no locked limit changed, and the benches are release 1.3's.

What changed
------------

- The top's hold repair at global route offers HB1xp67 in its first pass beside HB3xp67 and
  HB4xp67, so that a framer bit with too little setup for an HB4xp67 step takes a smaller one instead
  of stopping the pass. The framer registers keep six sites of room beside them from global placement
  to the tree, given up at global route where the repair puts their delay cells (runs 052 and 053).
- The tiles are balanced against the top's mean by chains of up to two RVT or LVT buffers before
  their clock pins, at the tree and again on the global routes before the repair. The start and valid
  registers, which take no clock gate, get the clock buffers that leave them most setup once their
  hold is padded.
- Tree buffers that stood past a row's last M2 to M5 via stack go back onto it, which removes release
  1.3's worst drop node (run 052).
- The top's edge pins get an access zone of their own. Each pin's wire stays on the pin layer past the
  pin and its end-of-line keepout and leaves it within 0.2 um; the layers and cuts beside each pin are
  blocked while the top routes, and the first M5 strap moved from 0.300 to 0.444 um so that its via
  pads clear the zones. Rows and outline are unchanged. The top's hand-off abstract turns pin pieces
  apart from the drawn pin into obstructions, and ``make lef-keepout`` checks both levels' abstracts.
- ``make tile-hash`` compares the tile's final DEF and views with release 1.3's, and ``make
  ldpc_top-hold-classes`` and ``make hold-image`` give the top's delay cells by path class and as a
  picture.

Before and after
----------------

============================================  ======================  ======================
figure                                        release 1.3 (051)       release 1.4 (054)
============================================  ======================  ======================
tile setup at SS / hold at FF                 +29.6 / +10.0 ps        +29.6 / +10.0 ps
top setup at SS / hold at FF                  +12.0 / +6.1 ps         +18.6 / +7.0 ps
flat, top's register: setup SS / hold FF      +12.9 / +5.4 ps         +18.4 / +5.6 ps
flat, both levels: setup SS / hold FF         +4.4 / +1.1 ps          +3.7 / +5.6 ps
skew across the hierarchy, SS / FF            94.6 / 68.2 ps          101.0 / 67.7 ps
``clk`` at the top's registers, SS mean       413.6 ps                402.6 ps
top placed cells (spare cells apart)          58,888 + 531            46,504 + 531
hold delay cells at the top                   20,089                  7,585
top cell area                                 8,050.9 um2             7,661.5 um2
top's own power, functional (spares in it)    47.79 mW (0.11)         46.61 mW (0.11)
top power, functional, tiles included         280.95 mW               279.77 mW
static drop at 1 x: tile / top, functional    0.425% / 1.533%         0.425% / 1.218%
drop summed at 1.25 x: functional / phase 0   2.447% / 2.710%         2.053% / 2.700%
top pin shapes with an obstruction within     4,101                   0
their end-of-line keepout
============================================  ======================  ======================

For a chip integrator
---------------------

- The top's views are new: GDS, LEF, Liberty, netlists, SPEF, SDC and the clock latency table. The
  tile's are release 1.3's, byte for byte.
- The top's ports, pin order, outline, supply pins and port budgets are unchanged, and so is the
  encoder's function. The edge pins keep their places; their wires inside the block now stay on the
  pin layer for at least 0.132 um, and the abstract lays no obstruction within the end-of-line
  keepout of any pin shape, so a chip wire may end on any top pin.
- The spare cells of both levels stand where they stood in release 1.3, and the spare-cell lists are
  unchanged.

Rebuilding release 1.3
----------------------

Release 1.4's tree builds release 1.4 alone. Release 1.3 is rebuilt at commit 6295398 from an empty
build folder by ``make -k -j2 signoff``, ``make handoff handoff-check`` and ``make power`` (run 051),
and the earlier releases as release 1.3's notes below give.

Runs
----

=======================================  ===========================================================
run                                      what it ran
=======================================  ===========================================================
052                                      the cause of release 1.3's hold delay cells and of its drop
                                         rise, on the builds of runs 049 and 051
053                                      trials of the fix on release 1.3's tile, and the fix on
                                         releases 1.3's and 1.2's tiles
054                                      ``make -k -j2 signoff SIGNOFF_ARGS=--record``, ``make handoff
                                         handoff-check``, ``make power``, ``make
                                         flat-timing-both-levels``, ``make tile-hash`` and ``signoff
                                         run --release`` on each level, on a clean clone at commit
                                         924ed86 with an empty build folder
=======================================  ===========================================================

Release 1.3
===========

Release 1.3 is the base-layer revision that follows release 1.2's metal-only ECO. It is the design,
flow and checks of commit 6295398, on which run 051 rebuilt both levels from RTL on a clean clone with
an empty build folder and signed them off. The commits after it change only documents, run records,
pictures, the power tables and the sign-off record that run 051 wrote. No target of the specification
and no locked limit changed.

What changed
------------

- The amended code-table entry (information column 13, circulant 1 shifts by 13) is the table's own:
  the generator fixes it ahead of its seeded search, and the package, the tile's parity vectors and
  the specification follow. The encoder's output is release 1.2's.
- Both levels carry spare cells, placed and fixed at the floorplan on a regular grid: 32 clusters of
  14 cells in the tile (4 by 8, pitch 14.98 x 15.19 um) and 59 clusters of 9 cells along the top's
  strips and channels, at most 40 um apart. Each list comes from the level's own cell histogram
  (*SC-LDPC encoder specification*, Spare cells). Logic inputs sit on the cluster's tie-low cell and
  outputs are open. The spare flop is an ordinary scan flop, clocked by the tree and stitched into the
  chains, with D tied low. ``make spare-cells-LEVEL`` checks every cluster in the final layout.
- The tile's pins keep their wire on the pin layer past the pin and its end-of-line keepout. While the
  tile routes, the cut and metal layers below and beside each edge pin are blocked near the edge, and
  each pin's own track is blocked from 0.625 to 1.12 um, so every pin wire changes layer between
  0.456 and 0.625 um from the edge. The view writer drops these blockages, takes only the full-width M6
  blockages as the top's reserved bands, and gives each pin all of its wire on the pin layer. ``make
  lef-keepout`` finds no obstruction within the end-of-line keepout of any pin shape, against 362 pin
  shapes in release 1.2's abstract. The top's landing repair is gone from its ECO stage.
- The tile's global placement aims at 85% of the adjusted routing capacity instead of 90%, since the
  fuller tile overflowed at global route (run 050).
- Release 1.2's patch, ECO stages and checks are removed from the tree. The amendment check stays, on
  the model in CI and on the final tile netlist in ``make signoff``, and ``make
  ldpc_tile-equiv-release`` compares the synthesized tile with an earlier release's tile netlist.

Before and after
----------------

============================================  ======================  ======================
figure                                        release 1.2 (048)       release 1.3 (051)
============================================  ======================  ======================
tile setup at SS / hold at FF                 +22.7 / +8.6 ps         +29.6 / +10.0 ps
top setup at SS / hold at FF                  +15.5 / +6.9 ps         +12.0 / +6.1 ps
flat, top's register: setup SS / hold FF      +15.3 / +4.9 ps         +12.9 / +5.4 ps
flat, both levels: setup SS / hold FF         +7.5 / +4.9 ps          +4.4 / +1.1 ps
skew across the hierarchy, SS / FF            81.3 / 53.5 ps          94.6 / 68.2 ps
tile skew, own script SS / TT / FF            31.4 / 24.0 / 21.3 ps   36.2 / 28.5 / 26.1 ps
``clk`` at the top's registers, SS mean       406.8 ps                413.7 ps
tile routed utilization                       61.2%                   62.4%
tile placed cells (spare cells apart)         28,572                  28,834 + 448
top placed cells (spare cells apart)          47,328                  58,888 + 531
hold delay cells at the top                   8,548                   20,089
tile power, functional                        29.03 mW                29.15 mW
top power, functional                         277.39 mW               280.95 mW
static drop at 1 x: tile / top, functional    0.448% / 1.251%         0.425% / 1.533%
drop summed at 1.25 x: functional / phase 0   2.124% / 2.731%         2.447% / 2.710%
tile pin shapes with an obstruction within    362                     0
their end-of-line keepout
============================================  ======================  ======================

For a chip integrator
---------------------

- Every view of both levels is new: GDS, LEF, Liberty, netlists, SPEF, SDC and the clock latency
  table. ``make handoff`` writes them with a manifest into ``build/handoff/``.
- The top's ports, pin order, outline, supply pins and port budgets are unchanged, and so is the
  encoder's function against release 1.2.
- Each level's hand-off holds a spare-cell list (``LEVEL_spares.txt``: instance, cell, place, tie
  net) for a later metal-only change. The spare flops sit in the scan chains, which are now 526 to
  527 flops a chain in the tile and 1,533 at the top.
- The tile's LEF gives each pin its whole wire on the pin layer, up to 0.175 um past the drawn pin.
  The top's own LEF is written as before, and 4,101 of its pin shapes still have an obstruction
  within their end-of-line keepout (*Integration notes*).

Rebuilding releases 1.2 and 1.1
-------------------------------

Release 1.3's tree builds release 1.3 alone. Release 1.2 is rebuilt at commit c09a4b8 by the three
calls of its erratum below, which also rebuild and sign off release 1.1's levels (run 049). Release
1.1 alone is rebuilt at its own commit, acb4477, by ``make signoff``, ``make handoff handoff-check``
and ``make power``, and release 1.0 at commit 39d5faa the same way.

Runs
----

=======================================  ===========================================================
run                                      what it ran
=======================================  ===========================================================
049                                      release 1.2 rebuilt at c09a4b8 from an empty build folder,
                                         for the equivalence of release 1.3's tile with both
                                         earlier tiles
050                                      the layouts of release 1.3: amended table, spare cells and
                                         pin access, built apart and together
051                                      ``make -k -j2 signoff SIGNOFF_ARGS=--record``, ``make handoff
                                         handoff-check``, ``make flat-timing-both-levels``, ``make
                                         power`` and ``signoff run --release`` on each level, on a
                                         clean clone at commit 6295398 with an empty build folder
=======================================  ===========================================================

Release 1.2
===========

Release 1.2 amends one circulant of the code table: information column 13, circulant 1 (its own
block, row 0) shifts by 13 instead of 45, so that ``INFO_SHIFT[13]`` reads 47, 13, 42, 34. It is
carried into release 1.1's routed tile by a metal-only ECO, and the top's database is release 1.1's.
Run 048 signed it off on a clean clone: ``make signoff`` at commit 70e353b (release 1.1's levels,
then the ECO'd tile and the top around it, and every own script on both), then at commit b17ab58,
which adds the release 1.2 hand-off and power targets and the patch's scope check, the amendment
checks, ``make handoff-eco handoff-check-eco``, ``signoff run --release`` on both ECO configurations
and ``make power-eco`` (POWER BUDGET PASS, worst 2.731% of 3%). The commits after b17ab58 change only
documents, run records, the power tables and the sign-off record that run 048 wrote, and the folder
that ``make power-eco`` writes its tables into.

The amendment
-------------

Column 13 is group 2 of lane 1, and rotator 1 of lane 1 uses shifts 8, 46, 45, 12 and 28 in groups 0
to 4. Neither 13 nor 45 is used by another group of that rotator, so the stager's shift-sharing
tables, the tree masks and the top stay as they are, and only the group-2 term of each of the rotator's
64 output bits changes: bit i takes column bit (i + 13) mod 64 instead of (i + 45) mod 64. A block
with only bit 0 of column 13 set now gives row 0 of its own block bit 51 instead of bit 19. The ID
register reads the same value as in release 1.1.

How the ECO was made
--------------------

The files and targets named here are those of commit c09a4b8. Release 1.3 moved the amended entry
into the RTL and removed them from the tree; a later metal-only change takes them from that commit.
The picture below was drawn there by ``make ldpc_tile_eco-picture``.

- ``eco/amendment.patch``, written by ``eco/make_patch.sh``, changes the generator's table (a list of
  amended entries applied after the seeded search), the package and the tile's parity vectors.
  ``make eco-tree`` applies it to a copy of the tree in ``build/eco/tree``, failing on any offset or
  fuzz. The benches read their vectors from fixed paths, so every check on the amended table, both
  ECO sign-off runs and the own scripts on the ECO run from that copy, with the ECO'd tile's netlist,
  DEF and parasitics given by path. The copy has no locked folder beside it, so its sign-off runs read
  the lock check as N/A. The release tree's own sign-off locks the same benches, and ``make
  eco-patch-scope`` holds the patch to the generator, the package and the tile's vectors.
- ``make ldpc_tile_eco`` runs the stages of ``flow/tile_eco/`` on release 1.1's final tile database
  (run 047). The rewiring reads both packages, finds the 64 AND terms by query from the register
  names, and moves each term's column pin to the net of its new bit with the same inversions that
  lies nearest (112 nets). The branch that served each moved pin is cut back below M5. In a scratch
  session in which every other wire is a fixed special shape, each pin is joined on M2 to M4 to a
  port above a free place of its new net's wiring, where a via goes down onto it. Where a route leaves
  markers, the next may move the signal nets nearby that have no wire above M4 and no clock, move a
  join's port, or route a net that lost a pin again below M5. The final database, parasitics,
  netlist, GDS and views come from release 1.1's own scripts.
- Release 1.1's RTL, benches, scripts and flow are unchanged, and ``make signoff`` rebuilds and signs
  off release 1.1 as before, then the ECO at both levels.

.. image:: images/ldpc_tile_eco_nets.png
   :alt: The tile with the ECO's wiring: added wiring of the changed nets in red and of the moved
         neighbours in blue, removed wiring in yellow and the moved pins in white, along the west side
         of the tile where the rotators of lane 1 sit

Frozen figures
--------------

============================================  =====================================================
item                                          result (run 048)
============================================  =====================================================
cells added, removed, resized or moved        0
nets rerouted                                 146: the 112 whose pins change and 34 signal nets
                                              beside them with no wire above M4 and no clock
layers changed                                M1 to M4 and V1 to V3; every shape from M5 and V4 up
                                              is release 1.1's
clock nets changed                            none
ports, pins, pin order, outline, base layers  unchanged (sign-off's frozen check)
top                                           release 1.1's DEF, netlist and clock tree; its GDS is
                                              merged again with the ECO'd tile
============================================  =====================================================

Before and after
----------------

============================================  ======================  ======================
figure                                        release 1.1 (046c)      release 1.2 (048)
============================================  ======================  ======================
tile setup at SS / hold at FF                 +22.9 / +8.6 ps         +22.7 / +8.6 ps
top setup at SS / hold at FF                  +15.5 / +6.9 ps         +15.5 / +6.9 ps
flat, top's register: setup SS / hold FF      +15.3 / +4.9 ps         +15.3 / +4.9 ps
flat, both levels: setup SS / hold FF         +8.0 / +4.9 ps          +7.5 / +4.9 ps
tile skew, sign-off / own SS, TT, FF          13.0 / 31.3, 24.0,      13.0 / 31.4, 24.0,
                                              21.3 ps                 21.3 ps
skew across the hierarchy, SS / FF            81.2 / 53.5 ps          81.3 / 53.5 ps
tile power, functional                        29.00 mW                29.03 mW
top power, functional                         277.11 mW               277.39 mW
static drop at 1 x: tile / top, functional    0.448% / 1.251%         0.448% / 1.251%
drop summed at 1.25 x: functional / phase 0   2.123% / 2.734%         2.124% / 2.731%
wire of the changed nets                      7,587 um                8,209 um
tile wire                                     214,792 um              215,427 um
largest Liberty arc change                                            +0.30 ps (TT), +0.16 ps
                                                                      (SS), +0.26 ps (FF)
largest pin load change                                               +0.014 fF (``in_start``)
============================================  ======================  ======================

For a chip integrator
---------------------

- The tile's GDS, netlists, SPEF and Liberty views are new, and so is the top's GDS, which holds the
  new tile. ``make handoff-eco`` writes them with a manifest that names release 1.2 into
  ``build/handoff_eco/``.
- The tile's LEF covers the same areas on every layer with the same 728 pins, and the top's LEF,
  pins, outline, supply pins and timing views are unchanged, as are the scan chains' order and the
  port budgets. Timing views of the tile move by 0.30 ps at most.
- The encoder's output differs from release 1.1's for any block in which column 13 carries a one.

Rebuilding release 1.1
----------------------

Release 1.1's RTL, scripts and package stay in the tree, so ``make signoff`` at the release 1.2 commit
rebuilds and signs off release 1.1's levels in ``build/ldpc_tile`` and ``build/ldpc_top`` first, and
``make handoff handoff-check`` and ``make power`` give release 1.1's hand-off and power as before.
Release 1.1 itself is commit acb4477.

Erratum: rebuilding release 1.2
-------------------------------

Run 048 began with run 046c's databases of release 1.1 in its build folder, which hid that the ECO's
stages and checks do not name release 1.1's files as prerequisites (review finding R2 made that a
rule). From an empty build folder a single ``make -k -j2 signoff`` at commit c09a4b8 starts the ECO's
rewiring, the LEF and Liberty comparisons and the must-fail bench before release 1.1's tile, views and
top exist, and they fail. Asked for the ECO's checks alone, make also builds the ECO'd tile twice at
once, since the flat timing check builds it again in a make of its own, and the two runs of its join
stage overwrite each other's files (run 049 stopped on a bus error there). Release 1.2 is rebuilt at
its own commit from an empty build folder by three calls, in this order:

.. code-block:: text

   git checkout c09a4b8
   make -k -j2 signoff-levels own-checks        # release 1.1's levels, signed off
   make ldpc_tile_eco                           # the ECO'd tile, its views and GDS
   make -k -j2 signoff-eco own-checks-eco       # release 1.2 signed off

``make handoff-eco handoff-check-eco`` and ``make power-eco`` follow as before. Run 049 made the first
call from an empty folder and the other two after the ECO's outputs of a failed first try had been
deleted. Its final DEFs of release 1.1's tile and top and of the ECO'd tile, and the ECO'd tile's
netlist, are byte for byte those of run 048.

Runs
----

=======================================  ===========================================================
run                                      what it ran
=======================================  ===========================================================
047a to 047f                             the tile's ECO, five ways; 047f is the one released
048                                      ``make -k -j2 signoff SIGNOFF_ARGS=--record`` at commit
                                         70e353b on a clean clone, then ``make signoff-eco-record``
                                         and ``make flat-timing-both-levels``; at commit b17ab58 the
                                         amendment checks, ``make handoff-eco handoff-check-eco``,
                                         ``signoff run --release`` on both ECO configurations and
                                         ``make power-eco``
049                                      release 1.2 rebuilt at commit c09a4b8 from an empty build
                                         folder by the three calls of the erratum: SIGNOFF PASS at
                                         release 1.1's and the ECO's tile and top, every own script;
                                         layouts equal to run 048's
=======================================  ===========================================================

Release 1.1
===========

Release 1.1 is the design, flow and checks of commit c7d3b6d, on which run 046c rebuilt both levels
from RTL on a clean clone and signed them off. The commits after it change only documents, run
records and the sign-off record that run 046c wrote. Both levels give SIGNOFF PASS, every own script
and hand-off check passes, and ``signoff run --release`` passes on both levels. The RTL, the benches
and the locked limits are those of release 1.0.

What changed
------------

- ``clk`` enters the west edge on M6 at the tiles' mean clock-pin height (y = 235.74 um) instead of
  the middle of the south edge, which cuts the way to the farthest tile from about 475 to 330 um.
  ``shift_clk0`` takes the old place at the middle of the south edge.
- Both levels build their clock trees from LVT buffers, so that both scale alike from SS to FF (runs
  042 and 043). The tile's insertion fell from 250.7 to 194.1 ps at SS.
- The top's core clock mux stands in the middle channel at half the die's height, each row of tiles
  takes ``clk`` from one buffer in the middle channel between its two tile muxes, and leaf clusters
  are held to 32 registers within 20 um (run 043).
- The top's hold repair runs at global route alone and pads only the ends that miss its margin (run
  044).
- The top's rows start a row in from the south and north edges, so that no shape of either level's GDS
  lies past its outline, and the hand-off check fails on any that does (run 045).
- The ECO stage routes again the top wires that land on a tile pin shape under the tile's own
  obstruction, with those shapes blocked while it routes (run 046).
- The hand-off check holds the reference register of the port budgets within 1 ps of the mean at
  every corner (design review C3).

Figures
-------

==========================================  ====================  ====================
figure                                      1.0 (run 041)         1.1 (run 046c)
==========================================  ====================  ====================
``clk`` at the top's registers, SS mean     637.9 ps              406.8 ps
``clk`` at the top's registers, FF mean     357.1 ps              259.0 ps
tile's insertion, SS mean                   250.7 ps              194.1 ps
hold delay cells at the top                 16,376                8,548
top's placed cells                          54,836                47,328
top's cell area                             8,360.0 um2           7,549.0 um2
tile's placed cells                         28,819                28,572
power, func workload, TT: top               277.74 mW             277.11 mW
power, func workload, TT: tile              29.06 mW              29.00 mW
top's own power (top less 8 tiles)          45.30 mW              45.14 mW
clock power of the top                      7.30 mW               8.37 mW
setup, SS: tile / top                       +10.2 / +11.7 ps      +22.9 ps / +15.5 ps
hold, FF: tile / top                        +5.5 / +4.7 ps        +8.6 ps / +6.9 ps
skew in the tile (own check, SS)            39.6 ps               31.3 ps
skew across the hierarchy, SS / FF          82.7 / 60.9 ps        81.2 / 53.5 ps
flat setup at SS against both levels        -1.1 ps (missed)      +8.0 ps
static drop, func, 1 x: tile / top          0.388% / 1.214%       0.448% / 1.251%
==========================================  ====================  ====================

For a chip integrator
---------------------

- ``clk`` moves from the middle of the south edge (M5) to the west edge (M6, y = 235.74 um), and
  ``shift_clk0`` moves to the middle of the south edge. The south edge holds 111 pins, the west edge
  3,089. The hand-off LEF gives every pin's place.
- The chip's tree must reach ``clk`` earlier than its own registers by the top's new latency, which
  the timing views (``ldpc_top_SS.lib`` and the others) and the integration notes give: 406.8 ps at
  SS against 637.9 ps before, and the other clocks' latencies changed too (*Integration notes*, Clocks
  and latency).
- The port budgets, the pin order on the framer and line-mapper edges, the outline and the supply
  pins are unchanged.

Rebuilding release 1.0
----------------------

Release 1.0 is commit 39d5faa (design and flow of commit a3ec58d). ``git checkout 39d5faa`` and then
``make signoff``, ``make handoff handoff-check`` and ``make power`` rebuild and sign off its layouts,
as run 041 did, with ``signoff run signoff/LEVEL.toml --release`` for the release bars.

Runs
----

=======================================  ===========================================================
run                                      what it ran
=======================================  ===========================================================
046a                                     the same targets on a clean clone at commit 07613dd: every
                                         check passed but the top's routing check, with 4 end-of-line
                                         keepout markers at ``out_parity[189]`` of tiles 2 and 5
046b                                     the same targets at commit 1aea9a6: SIGNOFF PASS at both
                                         levels and every own script, but the top's abstract for the
                                         hand-off stopped on one of the ECO's routing blocks
046c                                     ``make -k -j2 signoff SIGNOFF_ARGS=--record``, ``make
                                         handoff handoff-check``, ``make flat-timing-both-levels``,
                                         ``make power`` and ``signoff run --release`` on each level,
                                         on a clean clone at commit c7d3b6d
=======================================  ===========================================================

Open items of 1.1
-----------------

``signoff/pending`` lists nothing. The aims that the release misses are listed in the README (Status):
8,548 hold delay cells against 8,000, the top's own power under 1.0's by a small margin only,
the rows of tiles not balanced by construction, one mutant of the top that no check at the top can
catch, the drop after shift phase 0 taken as a bound, electromigration unchecked, and CI's second run
after "Text file busy".

Release 1.0
===========

Release 1.0 of the SC-LDPC encoder is the design, flow and checks of commit a3ec58d, on which run 041
rebuilt both levels from RTL on a clean clone and signed them off. The commits after it change only
documents, run records, the sign-off record that run 041 wrote, and the parser of one hand-off check
(commit 591f681), whose fixed form run 041's hand-off check used. Both levels give SIGNOFF PASS and
every own script passes.

Contents of 1.0
---------------

- RTL of both levels (rtl/), frozen at commit 5bb2b3b with the two later changes that the README
  names, and the code table generator and reference model (model/).
- Both benches, the clock gate monitor and the own checks (tb/, checks/).
- Constraints of func, shift and capture (constraints/), the flow from synthesis to GDS with the ECO
  stage of the top (flow/, mk/, tools/), and the sign-off configurations with the locked limits
  (signoff/).
- The hand-off views of both levels, built by ``make handoff`` from the final databases: GDS, LEF,
  Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, the SDC of each mode and
  a manifest (*Integration notes*).
- The chain order of both levels and the eight scan paths as a tester sees them.
- The IR results of both workloads at both levels (*Power and IR drop*).

Figures of 1.0
--------------

=======================================  ======================  ========================
figure (run 041, run 040 for the drop)   tile                    top
=======================================  ======================  ========================
setup, SS, every mode                    +10.2 ps                +11.7 ps
hold, FF, every mode                     +5.5 ps                 +4.7 ps
throughput                               566.46 Gb/s             4,531.6 Gb/s
power, func workload, TT                 29.1 mW                 277.7 mW
static drop, func, 1 x                   0.388%                  1.214%
placed cells                             28,819                  54,836
outline                                  62.1 x 124.2 um         176.256 x 562.41 um
skew                                     39.6 ps SS (tile)       82.7 ps SS (hierarchy)
=======================================  ======================  ========================

Runs of 1.0
-----------

=======================================  ===========================================================
run                                      what it ran
=======================================  ===========================================================
041                                      ``make -k -j2 signoff SIGNOFF_ARGS=--record``, then ``make
                                         handoff handoff-check``, ``make flat-timing-both-levels`` and
                                         ``signoff run --release`` on each level, on a clean clone at
                                         commit a3ec58d
040                                      ``make power`` on the layouts of run 037d, which run 041
                                         rebuilt bit for bit
=======================================  ===========================================================

Run 041 ended with SIGNOFF PASS at both levels, every own script passing, every hand-off check
passing and SIGNOFF PASS from ``signoff run --release`` on both levels (27 checks passed at the tile and 29 at the top). Its record
is *041: Release 1.0, make signoff from a clean clone*.

Open items of 1.0
-----------------

``signoff/pending`` lists nothing. The aims that the release misses, none of which a check fails on,
are listed in the README (Status): the top's hold at FF short of 5 ps, 16,408 hold delay cells, the
flat reading against both levels' registers, one mutant of the top that no check at the top can
catch, the drop after shift phase 0 taken as a bound, and CI's second run after "Text file busy".
