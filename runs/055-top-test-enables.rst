055: The top's clock gates on scan_en, and the tree that followed
=================================================================

Every clock gate of the top took ``test_mode`` as its test enable, so each was open in capture
whatever its enable (design review, finding E1). Commit eb7e967 gives all 42 of them ``scan_en``,
removes the capture-mode false path to their enables, and adds the top bench's capture run. This
run records what the change did to the top's layout, why, and the fix in the flow (commit 05de445).
Every build below ran the top's flow on release 1.3's tile (equal by hash, ``make tile-hash``) with
8 threads.

The bench
---------

The capture run drives capture mode with ``clk`` and ``hclk`` running: no tile enabled and no beat,
then traffic on tiles 0, 2, 5 and 7, then on 0 and 5, and back to function mode, with every block and
snapshot judged as in function mode. On the earlier RTL it fails at its first read:

.. code-block:: text

   ERROR 29.871 ns, clk edge 39: BLOCKS0 in capture with no block: 010 reads 00000017, expected 00000000

With the gate monitors bound (``make gate-checks``) it fails there on the earlier RTL at edge 26,
``tile 0: an edge at its clock pin, where its gate must be closed``, and the same message catches the
new gate fault top_tile_gate_test_mode. On the new RTL the run passes, with 96 blocks, 5 snapshots
and 3,374 tile clock edges judged against the gate rule.

The layout
----------

The first layout of the new RTL missed hold by 104.5 ps. The same scripts on release 1.4's RTL gave
run 054's final DEF again, equal by hash, so the change alone moved the layout.

======================================  ===========  ===========  ===========  =============  =================
top build                               tree         leaf         mean of the  delay cells    final (flow):
                                        buffers      buffers      top's        at global      setup SS,
                                        (clk)        (clk)        registers    route          hold FF
                                                                  at SS
======================================  ===========  ===========  ===========  =============  =================
release 1.4 (run 054 reproduced)        322          263          421.3 ps     7,467          +18.0, +7.1 ps
gates on ``scan_en``                    489          374          508.0 ps     3,075, taken   +4.8, -104.5 ps
                                                                               back
  trial: every gate's test enable on                 379
  the ``scan_en`` pin's own net
  trial: every gate's test enable on                 379
  the ``test_mode`` pin's net
  the large gates copied before the     322          247          422.8 ps     7,684          +15.1, +6.9 ps
  tree (the fix)
======================================  ===========  ===========  ===========  =============  =================

The tree builder copies a gate next to groups of its registers or leaves it whole. With release 1.4's
placement it copied every large gate but one (404 copies). With the new placement it left seven whole
(input stage 2 of tiles 0, 2, 3 and 4, output stage 1 of tile 2, output stage 2 of tile 6 and the
BLOCKS copy gate) and made 272 copies. Each whole gate drives 256 to 384 registers along a strip up
to 124 um long through a subtree of its own, and the builder then delayed every other branch to
match it: one more level at the root and a second leaf buffer before many registers, 85 ps more at
SS. The framer registers of tile 4 came 90 ps after the port budgets' reference register, which left
the framer bits 104 ps short of hold at SS before repair. Both hold passes at global route were taken
back as a whole (243 and 2,832 cells), and the ECO's repair of the routed layout could not close
them.

The placement moved because the 42 gates no longer share the ``test_mode`` net. Rewiring the test
enables at the tree stage, to either pin's net, left the tree as it was (379 leaf buffers in both
trials), so the wiring at the tree is not what the builder reacts to; the gates' register groups are.

The fix takes that choice from the builder. Before the tree is built, each of the RTL's gates with
more than 64 registers is split into copies, one for each group of at most 32 nearby registers (the
tree's leaf cluster size), placed at the group's centre on the gate's clock, enable and test enable
nets (26 gates, 246 copies). The builder then copies these again next to its leaf clusters (420
copies, 708 gate cells in all, mostly ICGx2 and ICGx3) and builds a tree of 322 buffers with the top's
registers at a mean of 422.8 ps at SS. The first hold pass completes.

Figures of the fixed layout, before the release (run 056):

.. code-block:: text

   signoff run signoff/ldpc_top.toml --only slack,electrical
   PASS  electrical   19 of 19 items passed
   PASS  slack        66 of 66 items passed
   figures: period_ns=0.6779 setup_slack_ns=0.014933 hold_slack_ns=0.00669

Equivalence of the placed netlist to the RTL, of the tree's netlist to the placed one and of the
routed netlist to the tree's passed (``make ldpc_top-equiv``), as did ``make exception-premises``
with its fault and ``make gate-checks gate-checks-fault``.

Not done here: the full sign-off, power and drop of this layout, which run 056 made on a clean clone.
