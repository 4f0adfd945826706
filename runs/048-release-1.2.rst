048: Release 1.2, make signoff from a clean clone
=================================================

Run 048 cloned commit 70e353b into a folder beside the locked folder. Its build folder started with a
copy of run 046c's release 1.1 databases of both levels (``build/ldpc_tile``, ``build/ldpc_top``),
whose stages make found up to date by their content hashes and did not rebuild. Everything of the
ECO, every sign-off run and every own script ran anew, with a fresh HOME:

.. code-block:: text

   make -k -j2 signoff SIGNOFF_ARGS=--record       # 12:26 to 13:54
   make signoff-eco-record
   make -k flat-timing-both-levels

The clone then took commit b17ab58, which adds the release 1.2 hand-off and power targets, the patch's
scope check and the amendment checks among the ECO's own scripts, and ran:

.. code-block:: text

   make eco-amendment-check eco-bench-eco-netlist eco-patch-checks ldpc_tile_eco-picture
   make handoff-eco handoff-check-eco handoff-check-eco-fault
   signoff run signoff/ldpc_tile_eco.toml --release      # from build/eco/tree
   signoff run signoff/ldpc_top_eco.toml --release       # from build/eco/tree
   make power-eco POWER_ARGS='-j 8'

Results
-------

.. code-block:: text

   SIGNOFF PASS ldpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ldpc_tile_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   ECO LEF PASS            (728 pins, 8661 shapes, the same areas on every layer)
   ECO LIBERTY PASS        (largest arc change +0.159 ps SS, +0.300 ps TT, +0.260 ps FF; load +0.014 fF)
   AMENDMENT CHECK PASS: package, model and netlist build/ldpc_tile_eco/6_final.v
   SIGNOFF PASS ldpc_tile_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ldpc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults                    (--release)
   POWER BUDGET PASS: worst 2.731% of 3.0% at 1.25 times the power                                          (make power-eco)

The ECO rebuilt in the clone gave the same layout as run 047f: 146 rerouted nets and no cell, clock
net or shape on M5 and above changed. Every own script passed on release 1.1 and on the ECO: tile skew
at three corners (31.4, 24.0 and 21.3 ps on the ECO), flat timing in both readings (against the top's
register +15.3 ps of setup at SS and +4.9 ps of hold at FF; against both levels' registers +7.5 and
+4.9 ps, against +8.0 and +4.9 in release 1.1), the scan shift through every chain at both levels, the
four-state reset, the exception premises, the gate checks, the patch's checks and each fault target.

Every hand-off check passed on release 1.2's views, and each hand-off fault target failed as it must.
The top's hand-off files other than the GDS are byte for byte those of release 1.1 (run 046c), and
the tile's LEF holds the same statements in another order of pins. The power and drop runs moved by
less than 0.3%: the tile draws 29.03 mW (29.00), the top 277.39 mW (277.11), and the worst summed
drop, in the window after shift phase 0's edge, is 2.731% (2.734%).

Notes
-----

- The ECO's sign-off runs start in the patched copy, which has no locked folder beside it, so their
  lock check reads N/A. The release 1.1 runs of the same ``make signoff`` passed it.
- The top's frozen table keeps its ports, netlist and clock tree against release 1.1's netlist. The
  sign-off command refuses a frozen start that is the final layout itself, so the layout kinds of the
  table cannot be asked for; the top's sign-off reads release 1.1's DEF by path.
- The hand-off manifests name commit b17ab58 with the record's two files changed in the working tree.
