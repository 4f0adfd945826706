047: Layout ECO of the tile for the amended code table
======================================================

Release 1.2 amends one circulant of the code table: information column 13, circulant 1 shifts by 13
instead of 45. The change is a patch in ``eco/`` applied to a copy of the tree, and a metal-only ECO
on release 1.1's final tile database (``make ldpc_tile_eco``, stages in ``flow/tile_eco/``). Every run
below started from run 046c's database of the tile, commit c7d3b6d, and used 8 threads.

Netlist
-------

Column 13 is group 2 of lane 1, and rotator 1 of lane 1 uses shifts 8, 46, 45, 12 and 28 in groups 0
to 4, so 13 and 45 are each used by one group only and the stager's shift-sharing tables stay as they
are. The rewiring stage reads both packages and finds, for each of the 64 bits of
``u_rotator_array.rotated_q[320 + i]``, the AND term of group 2 behind the flop's D pin through the
AND-OR cells. In all 64 bits the term sits in its own AO221 (29), AO332 (33) or AO222 (2) cell of
fanout 1, with one column pin whose net is one inverter from the column register's QN. No term is
shared and no scan mux lies in the path. The column pin moves to the net of bit (i + 13) mod 64 with
the same parity of inversions that lies nearest the cell (4.4 um on average, 15.1 um at most). Every
net that loses a pin keeps 4 to 21 loads, so no repair buffer is left without a load.

.. code-block:: text

   ECO: 1 circulant(s), 64 pins move, 112 nets change pins

Attempts
--------

047a, the plan's route. The wires of the 112 nets were destroyed and routed again on M2 to M4 with
every other net held as special shapes. The route closed with no marker in 8 s, but 109 of the 112
nets had wires on M5 or M6 in release 1.1, which the ECO's frozen layers keep (review finding R1).

047b, cut back and join, every other net held. Each changed net keeps its wiring. The branch that
served a moved pin is cut back below M5 to where it meets wiring that stays, and each moved pin gets
a join net of its own in a scratch session, starting from what is left of its released way out of the
pin and ending on a copy of the new net's nearest segment. The router's check of the spliced tile
found 143 markers: 48 dead ends, 51 end-of-line markers beside the joins, 10 shorts at two pins whose
only way out was their old net's branch (``_32998_/B2`` and ``_33043_/A1``), and loose patches. The
tile's sign-off (047d) passed 24 checks, frozen layers and goals among them, and failed routing, rule
check and LVS on those markers.

047c, 047b repaired by the router with every net free. No marker was left, but 22 more nets moved and
the M5 and M6 wires of 27 nets changed. Not taken.

047e, the committed method's first form:

- Each join ends on a port above a free place of the new net's M2 or M3 wiring, on the next layer's
  track and clear of other wires and cuts. The port carries the cut of the via that the splice then
  puts down onto the segment, so the join keeps its own vias clear of it, and the scratch session
  never has two nets touch.
- A dropped segment that met the wiring that stays leaves a 90 nm tail on it, and low wiring that lands
  on a kept M5 piece stays, so that no via there is left without its metal area.
- The route repeats up to six times. Each repeat sets free the signal nets within 0.5 um of a marker
  that have no wire above M4 and no clock. From the third on, the changed net that a marker names is
  routed again below M5, joined to its wiring above through one port on the M4 landings of each
  piece of it.
- The neighbours that the route moved go back to their released wiring unless a rule check of the
  spliced tile finds a marker beside them.

It left no marker on the kit's rules, but routing a net again below M5 doubled its wire (net1691, 91
to 189 um), and its sign-off failed on slew: 8 pins over the limit, 349 ps against 320 ps at SS.

047f, committed: a marker at a join moves the join's port to another free place at least 1 um away
instead of routing the join's net again. Three nets are routed again below M5, each of them one that
lost a pin and whose cut-back end a marker named.

Result of 047f
--------------

==========================================  ======================================================
item                                        result
==========================================  ======================================================
markers on the kit's rules                  0 (163 dead ends of frozen M5 and M6 pieces and their
                                            landings, which are the router's notes on wiring)
cells added, removed, resized or moved      0
nets rerouted                               146: the 112 whose pins change and 34 neighbours
                                            with no wire above M4 and no clock
shapes on M5, M6, V4, V5 and above          none differ
clock nets                                  none differ
wire of the changed nets                    7,587 um to 8,209 um (neighbours 746 to 760 um)
routed again below M5                       net1683 (49 to 86 um), net1740 (61 to 102 um),
                                            net3324 (94 to 140 um)
tile setup at SS / hold at FF               +22.5 ps / +8.7 ps (release 1.1: +22.9 / +8.6)
run time                                    about 10 minutes, most of it in six routes
==========================================  ======================================================

The amendment check passes on the netlist for all 64 bits of column 13, and every run of the tile's
bench passes on it from the patched tree.

The aim of rerouting exactly the nets whose pins change is missed: with every other net held, 047b
left markers that only moving a neighbour cures, at the two walled-in pins and beside 15 joins, and
047c shows that a free router moves frozen wires. 34 neighbours is the figure of 047f.

Attempts in a table:

=======  ========================================  ==========  ========  =============================
attempt  method                                    markers     nets      frozen layers
=======  ========================================  ==========  ========  =============================
047a     destroy and route on M2 to M4             0           112       M5/M6 of 109 nets removed
047b     cut back and join, all else held          143         112       unchanged
047c     047b repaired by a free router            0           134       M5/M6 of 27 nets changed
047e     ports, neighbours set free, nets routed   0           158       unchanged; slew over
         again below M5
047f     as 047e, joins moved at markers           0           146       unchanged
=======  ========================================  ==========  ========  =============================
