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

Attempt 047a: the plan's route
------------------------------

The plan destroyed the wires of the 112 nets and routed them again on M2 to M4 with every other net
held as special shapes. The route closed with no marker in 8 s and 8,664 um of wire. It cannot stand,
since 109 of the 112 nets had wires on M5 or M6 in release 1.1, which the ECO's frozen layers keep
(review finding R1).

Attempt 047b: cut back and join
-------------------------------

Each changed net keeps its wiring. The wiring that served a moved pin is cut back below M5, from the
pin to the first place where it meets wiring that stays (296 elements, 24.1 um of M1 to M4 wire on
the 64 nets). Each moved pin then gets a net of its own in a scratch session, which starts from what
is left of its released way out of the pin and ends on a copy of the new net's nearest M2 to M4
segment, standing in as a pin of the block. Every other wire is a fixed special shape there. The
joins' wiring (346.5 um, 1,464 statements) is then spliced into the cut-back DEF.

The router's check of the whole tile (``detailed_route -check_only``, 0 markers on release 1.1's DEF)
found 143 markers on the spliced tile:

==================================  ======  ===================================================
marker                              count   cause
==================================  ======  ===================================================
dead end on M4, M5, M6, M3          48      M5 and M6 pieces kept by the freeze whose branch
                                            below was cut back, and their V4 landings
end-of-line keepout and spacing     51      join ends beside held wires
short on M3 and M4                  10      joins of the two pins below
loose patch                         5       patches of the cut-back branches
==================================  ======  ===================================================

Two pins, ``_32998_/B2`` and ``_33043_/A1``, are walled in: the only free way out of each was the
released branch of its old net, whose trunk stays. The router forced their joins through and left the
shorts. The scratch session also reports violations of its own stand-ins (the copy of the target
segment against the new net's held vias), so it ends with 356 markers and does not show which of the
joins are clean.

The amendment check passes on this netlist for all 64 bits of column 13, and every run of the tile's
bench passes on it from the patched tree:

.. code-block:: text

   netlist: bit 0 alone, own-block rows from the parity: 0 {51}, 1 {}, 2 {}, 3 {}, 4 {17}
   netlist: 64 of 64 bits of column 13, each alone, give the amended parity
   AMENDMENT CHECK PASS: package, model and netlist build/ldpc_tile_eco/6_final.v

Timing on the final stage's extraction: setup +22.6 ps at SS (release 1.1: +22.9), hold +8.7 ps at FF
(+8.6).

Attempt 047c: repair by the router
----------------------------------

The router, given the spliced tile as it stands with every net routable, closed it with no marker
but moved 22 nets outside the 112 (select nets of lane 1 among them) and changed the M5 and M6 wires
of 27 nets (194 statements removed, 105 added). It breaks both the frozen layers and the bound on
rerouted nets, and was not taken.

Sign-off of 047b (047d)
-----------------------

The tile's sign-off command ran on 047b's layout from the patched copy, with a configuration that
includes the tile's locked limits, resynthesises the patched RTL for equivalence, and freezes ports,
pins, pin order, outline, placement, base layers, the clock tree and every layer from M5 and V4 up,
with goals of 0 added, removed, resized and moved cells and at most 112 rerouted nets. 24 checks
passed, frozen and goals among them, and four failed:

.. code-block:: text

   PASS  frozen       19 of 19 items passed
   PASS  goals        8 of 8 items passed
   PASS  equiv        5 of 5 items passed
   PASS  slack        45 of 45 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 6 shorts: _11375_ to net2243, _11461_ to net2252, _11428_ to _11473_ to net1691,
           net1656 to net2432, net1662 to net1699 and 1 more
   FAIL  routing      4 of 21 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (10.00, 91.50) ...
   ERROR record       runs/signoff.csv has no row for ldpc_tile_eco

Its figures: 112 rerouted nets, no cell added, removed, resized or moved, setup +22.8 ps at SS and
hold +8.6 ps at FF in every mode (release 1.1: +22.9 and +8.6), skew 13.0 ps, static drop 0.448%.
The lock check read N/A, since the copy has no locked folder beside it. The configuration is
``signoff/ldpc_tile_eco.toml``.

Result
------

Not signed off. The committed ECO is attempt 047b, with 143 markers. Holding the M5 and M6 wires of
the changed nets leaves dead ends that only removing those pieces cures, and the two walled-in pins
need a neighbour's wire to move. Neither is allowed by the ECO's frozen table as specified. The tile's
sign-off fails on routing, rule check and LVS for those markers alone (047d), and the top was not
signed off on the ECO'd tile.

=======  ===============================  ========  ==========  ===========================
attempt  method                           markers   nets moved  frozen layers
=======  ===============================  ========  ==========  ===========================
047a     destroy and route on M2 to M4    0         112         M5/M6 of 109 nets removed
047b     cut back and join (committed)    143       112         unchanged
047c     047b repaired by the router      0         134         M5/M6 of 27 nets changed
=======  ===============================  ========  ==========  ===========================
