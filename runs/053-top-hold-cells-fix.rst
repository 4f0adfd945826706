053: The top's hold delay cells, mended at their causes
=======================================================

Run 052 found three causes: the first hold pass offered only HB3xp67 and HB4xp67 and stopped where
framer bits had no setup left for those steps and the rows around them were full; tiles 4 and 5 came
42 ps early at FF, which one RVT balance buffer could not take back; and the port budgets' reference
register, taken on placement estimates, lands a few ps either side of the routed mean. Each trial below
ran the top's flow from the stage it changes, on release 1.3's tile, with 8 threads. The first row
reproduces run 051's layout exactly (equal figures at every stage).

Trials
------

=================================================================  ===========  ============  =========
top build                                                          delay cells  setup at      first
                                                                   at global    global route  pass
                                                                   route                      taken back
=================================================================  ===========  ============  =========
release 1.3's scripts (run 051 reproduced)                         19,585       +0.7 ps       yes
  with release 1.2's tile abstract and 1.3's timing views          7,842                      no
  with 1.3's abstract and release 1.2's timing views               9,148                      yes
port budgets read again on the global routes                       9,324        +0.1 ps       yes
twelve sites of room beside framer registers, six beside tile      8,567        -5.0 ps       no
  parity registers (68 ps of setup lost at the tree)
room given at the tree stage alone                                 14,174       -33.1 ps      yes
first pass with HB1xp67, HB3xp67 and HB4xp67                       9,273        +0.4 ps       no
passes of HB4xp67, HB3xp67 and HB1xp67 in turn                     8,977        0.0 ps        yes
first pass with all three, tile balance by chains of two           8,435        +2.2 ps       no
  (final layout: 8,765 cells, setup +15.0 ps, hold +6.3 ps)
  and the balance judged at FF while SS stays within 25 ps         15,498       +1.7 ps       yes
  and one HB4xp67 on each scan_in, ahead of the chain heads         12,768       +0.4 ps       yes
    (two of them left scan_in paths 97 ps short of setup in func)
=================================================================  ===========  ============  =========

The count moves by thousands on changes of a few ps, because the first pass either completes or is
taken back as a whole. Two changes made it complete on every build we tried: the first pass offering
HB1xp67, so that a bit whose window cannot take an HB4xp67 step takes a smaller one, and room beside
the framer registers. The room was tried on the merged floorplan with the top's pin access zone
(run 054), where six sites beside each framer register took the count from 10,368 to 8,100; twelve
beside the framer registers with six beside the tile parity registers had cost 68 ps of setup at the
tree. Reading the budgets again on the routes gave the framer bits the same median need on both
tiles (-50.0 and -46.3 ps) but did not lower the count, so it was not taken.

Two further fragile ends showed up once the count was down. The start and valid registers of each
tile row take no clock gate, so the tree clocks them up to 90 ps ahead of the gated registers near the
mean, and from ports up to 250 um away they met setup by 7.7 ps in the final layout. Moving them to
their ports put their clock gate enables 72 ps short instead, so each now gets the chain of clock
buffers (none, or one or two LVT buffers) that leaves it most setup once its hold at FF is padded at
three times the cost at SS; the four of the north row took two BUFx4 each. The tree buffers that stood
past a row's last via stack, as in release 1.3's worst drop, go back onto that stack. A first version
that moved every buffer of the tree's cells onto its nearest stack also moved data buffers and cost
setup; it was narrowed to tree buffers past a row's last stack.

The fix
-------

- The first hold pass offers HB1xp67 beside HB3xp67 and HB4xp67, and the second tops up with
  HB1xp67 (flow/top/settings.tcl, REPAIR).
- Six sites of room beside each framer register from global placement to the tree, given up at global
  route (flow/top/routing.tcl, reserve_hold_room).
- Tile balance by chains of up to two RVT or LVT buffers, at the tree and again on the global routes
  before the repair (flow/top/hierarchy.tcl, balance_tiles).
- Clock buffers before the start and valid registers, chosen on setup at SS less the padding that
  hold at FF takes (flow/top/cts.tcl, PORT REGISTER CLOCKS).
- Tree buffers past a row's last via stack go back onto it (flow/top/cts.tcl).

The port budgets with their min delays, the 8 ps of hold uncertainty, the 5% derate and the 5 ps
hold margin of the repair are unchanged, and no timing exception was added.

Two tiles
---------

=============================================  =====================  =====================
top of commit e087199, flow figures            release 1.3's tile     release 1.2's tile
=============================================  =====================  =====================
delay cells at global route                    7,467                  7,340
delay cells in the final layout                7,585                  7,931
  framer bits into input stage 1               5,833                  5,966
  tile parity into output stage 1              1,129                  608
  input stage 1 into input stage 2             79                     452
  elsewhere                                    544                    905
setup at SS, hold at FF                        +18.0, +7.1 ps         +18.4, +5.9 ps
cells in the final layout (flow count)         59,441                 59,792
=============================================  =====================  =====================

The top on release 1.2's tile used release 1.3's synthesized top netlist; its layout is not signed off.
``make ldpc_top-hold-classes`` writes the class counts of a build.

.. image:: ../doc/images/ldpc_top_hold_cells_1_3.png
   :width: 150

.. image:: ../doc/images/ldpc_top_hold_cells.png
   :width: 150

Hold delay cells in red, release 1.3 (20,089) and commit e087199 (7,585), drawn from the final DEF by
``make hold-image``.

Not done: the flow figures above are the router's, not sign-off's (run 054 signs off the release);
the top on release 1.2's tile was not signed off.
