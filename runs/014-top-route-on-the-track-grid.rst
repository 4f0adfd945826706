014: Top routing on the tiles' track grid
=========================================

The stages ``5_1_global_route``, ``5_route`` and ``6_final`` take the top from the tree to a routed,
extracted layout, and the GDS merges it with the tile's layout.

Tiles off the track grid
------------------------

The first detailed route stopped after 10 rounds with 7,630 violations, nearly all over the tiles.

Detailed routing left 7,630 violations after 10 rounds: 3,078 shorts on M7 between signals, 1,055
shorts on M6 between signal and tile, 810 cut spacing violations on V6 and 633 end-of-line keepout
violations on M6 (``tools/logs/014-top-detailed-route.txt``).

The buses cross the tiles on their reserved M6 bands, but the tiles stood at y = 30.24 um, 472.5 M6
pitches, so every band and every M6 edge pin lay half a pitch off the top's tracks. The tiles now
stand on a 0.192 um grid, a whole number of M4 to M7 pitches in both directions; the strips and
channels move by under 0.2 um. The same route then ended with 9 violations, all south pins on M5 that
place_pins had put on the M5 supply straps. Those pins now keep off the straps.

Overflow at the tiles' edges
----------------------------

The global route then ended 1 or 2 tracks over in single gcells at the tiles' west and east edges,
where two nets enter a band or a row of edge pins (capacity 1, usage 2, every such edge with free
tracks). M6 now keeps its whole capacity: the margin there only narrowed the bands. A margin cut back
by region outside the tiles left 210 tracks over at the tile edges, so it was dropped.

===========================================  ========  ==========  ==========
route                                        overflow  DR markers  DR time
===========================================  ========  ==========  ==========
tiles off grid                               0         7,630       2 min 13 s
tiles on the 0.192 um grid                   2         9           14 s
pins off the M5 straps, M6 at full capacity  0         0           25 s
same scripts, tile of run 012                0         20          25 s
===========================================  ========  ==========  ==========

The 20 markers left with the tile of run 012 are M6 metal spacing between a wire and the tile's
obstruction at its edge, 2 or 3 a tile, on the east-edge pins (for tile 0 at y = 39.648, 47.136 and
54.624 um). The tile of run 010 routed without any.

Repair at global route
----------------------

Design and setup repair on the global routes made setup worse on this design: -13.0 ps before,
-41.6 ps after ``repair_design`` and setup repair, -42.6 ps with hold repair as well (TNS -14,311 ps).
The stage now repairs hold alone, with the delay cells.

Result
------

Extracted, one session for each mode and corner (``make ldpc_top-timing``):

=======  ======================  =============  =============
mode     SS WNS / TNS / hold     TT WNS / hold  FF WNS / hold
=======  ======================  =============  =============
func     -27.5 / -387.9 / +8.4   +80.6 / +4.9   +141.2 / +1.2
shift    +385.8 / 0 / +18.6      +640.9 / +9.3  +756.7 / +1.6
capture  -23.0 / -347.2 / +13.1  +92.3 / +8.2   +145.0 / +1.2
=======  ======================  =============  =============

The SS misses are port paths: a stage-1 gate copy's enable (-27.5 ps), ``valid_q`` behind
``fr_valid`` (-23.0 ps), tile 2 to output stage 1 (-21.9 ps) and ``fr_data`` bits with their delay
cells (-10.9 ps). Clock-pin slew is 46.1 ps at TT. The spread of register arrivals across the
hierarchy is 38.4 ps at SS, 26.3 ps at TT and 31.8 ps at FF (func), 44.2 ps at SS in shift.

In shift mode the tile scan inputs now meet with +385.8 ps (tile 0 to tile 4, launched at the
falling edge) and hold with at least +886 ps: the views of run 012 carry only the falling-edge arc.

The layout has 14,461 hold cells: 5,607 on ``fr_data``, 5,355 on the tile-to-output-stage-1 parity
paths, 460 in the register slave and the rest scattered. The parity paths' cells are the price of the
FF gap of run 013.

Sign-off, layout checks only
----------------------------

``signoff run signoff/ldpc_top.toml --only slack,clocks,electrical,placement,routing,grid,macros``
on this layout with the tile of run 012:

==========  ======  ==============================================================================
check       result  what fails
==========  ======  ==============================================================================
placement   PASS
grid        PASS
macros      PASS
slack       FAIL    setup func SS -22.1 ps (33 ends, all port paths), capture SS -21.5 ps; hold func
                    and capture FF -1.9 ps (7 ends behind ``fr_valid``), shift FF -0.6 ps (one
                    ``scan_in`` head)
electrical  FAIL    slew up to 849 ps on the tile clock muxes' select pins (the select net is constant
                    in every mode, so repair left it unbuffered once the muxes moved to the tiles), and
                    37 ports with no buffer before their logic (``fr_start`` and others)
routing     FAIL    120 M5 end-of-line markers at the tiles' south edge pins (y = 30.336 um for tile
                    0), which the router's own check did not report, besides the 20 on M6
==========  ======  ==============================================================================

Not checked
-----------

Router markers (20), the SS misses above, the IR drop of the new die (the bump array shrank to
4 x 11 with the tile, and ``make ldpc_top-ir`` was not rerun), equivalence of the routed netlist.
