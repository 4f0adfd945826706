=============
Design review
=============

The plan was reviewed before any design work by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Its budgets were recomputed. Each finding below comes with the
case that fails, and every adopted fix is part of *SC-LDPC encoder specification*.

Bench runs are named by their plusargs (``+test=NAME``) and run on every landing. *Open* marks a
flow or sign-off run that has not been made yet.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 26 24 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - serious
     - A start arrives 1 or 2 cycles after a chain's last beat. It clears the slots at the tree
       stage before the last block's coupled terms land, so those terms fall into blocks 0 and 1 of
       the new chain and all its parity is wrong.
     - The parity register carries a fold-valid bit, and a start in the tree stage clears it for a
       block at E4 or E5. That block's own parity still leaves.
     - tile back_to_back (next chain 0 to 3 cycles after the last beat), start_any, vectors and
       random, against the model. Top random
     - bench
   * - R2
     - serious
     - With the input register gated on ``in_valid``, a gap of 1 or 2 cycles after a block's last
       beat leaves a stale beat in the tree stage with the old slot pointer. A fold addressed by it
       lands in the slot just cleared for block t+3 and misses the right one.
     - The fold is addressed by the pointer carried with the parity, into slots s+1 and s+2 mod 3.
     - tile gaps (1 to 4 cycles after each last beat, every position and length, random), vectors
       with gaps, random
     - bench
   * - R3
     - serious
     - The top's tree ended at the tile clock muxes. Tile registers then lag the top's port flops by
       the mux, the gate and the tile's own tree (roughly 175 to 355 ps), past the 120 ps skew
       limit, and the 5,656 port paths need thousands of hold buffers.
     - The top's tree is balanced to the tiles' registers, using the insertion delay from the
       tile's timing view.
     - flat-timing script (skew across the hierarchy at every corner, top-to-tile hold at FF), hold
       buffer count of the top
     - flat timing: skew 64.3 ps SS and 59.4 ps FF, top-to-tile hold met (run 032); 14,103 hold
       cells, more than the few hoped for (listed in the README)
   * - R4
     - serious
     - Each scan path ended on tile 7's lockup latch, which changes at the falling edge of phase 3.
       ``scan_out`` then has about -200 ps of slack against its 50% budget in shift.
     - A retiming flop on phase 3 beside each ``scan_out`` pin. Shift cycles start with phase 0 and
       a path never wraps from phase 3 to phase 0.
     - tile and top shift runs. Shift-mode timing at SS in sign-off, and the shift simulation
       through every path on the final netlists
     - bench; top shift setup +335 ps in sign-off (run 032)
   * - R5
     - serious
     - A tile's clock gate was closed while its reset was asserted, since the enable resets to 0.
       From power-up, or after ``rst_n`` alone in mid-traffic, the tile saw no edge in reset, kept
       random state, and ``lm_valid`` pulsed with garbage or stayed unknown.
     - The gate is open while the tile's reset is asserted. The minimum ``rst_n`` length (8 clk
       cycles) covers the synchroniser, the per-tile reset register, the gate latch and the tile.
     - top reset_core (mid-traffic, at 8 cycles, from random and all-ones states) and resets_all,
       tile reset. Four-state reset simulation
     - bench; four-state reset simulation
   * - R6
     - serious
     - With ``hresetn`` through a two-flop synchroniser, the slave stays in reset for two cycles
       after AHB releases it. A write to ENABLE in the first cycle after reset ends OKAY and is
       lost.
     - ``hresetn`` is used directly as the synchronous reset of the hclk domain.
     - top reset_ahb (a write and a read in the first cycle after ``hresetn``), registers
     - bench
   * - R7
     - serious
     - At the grid's sizing density (7.3 W/mm² at 1.25 x power, from about 45 mW a tile), a sparse
       upper mesh drops 4 to 6%, against 3% in all and 2.0% for the top.
     - M8 and M9 as near-solid interleaved straps, each bump fed over its pad, and the grid sized
       before the placement settings are fixed (0.60% tile and 1.17% top by hand, planned).
     - early grid-only IR run on the trial netlist. Sign-off power and IR for both workloads at
       both levels
     - tile sign-off 0.388%; top grid only 1.64% VDD, 1.76% VSS at 1.25 x (run 015); both levels
       summed at 1.25 x, func 2.00% and shift 0.66% (run 039)
   * - R8
     - serious
     - A six-level log shifter per rotator across the bit-sliced height puts about 2,500 wires
       across a horizontal cut, 83% of the tile's 3,013 M3 and M5 tracks before any other wiring,
       and takes about 780 ps at SS against the 485 ps a stage has.
     - Each rotator is a one-hot AND-OR selection of its few fixed shifts over its lane's vertical
       bus, with selects decoded a cycle ahead, for about 1,000 wires and 330 ps (planned).
     - placed congestion map and placed timing at SS of the tile
     - runs 004 and 012
   * - R9
     - serious
     - An outline at 62% of the synthesized area (about 63 x 126 um for the planned 4,900 um²)
       leaves no room for the 8 to 24% that scan, the tree and repair add. The routed tile would
       sit at 67 to 77%.
     - The outline is sized for the routed tile and fixed from the first placement, 61.992 x 123.93
       um from the first synthesis.
     - utilization check on the routed tile
     - run 012: 61.3% routed
   * - R10
     - minor
     - An 8-cycle drain leaves no spare cycle with both optional pipeline stages. One edge short,
       ``out_valid`` stays high in the stopped tile, so ``lm_valid`` repeats and the counter runs
       on.
     - A 12-cycle drain: 2 input stages, 7 tile cycles, 1 to clear ``out_valid`` and 2 spare.
     - top enable (the enable falls as a block's last beat is taken and in each of the next 8
       cycles, no repeated ``lm_valid``, exact counts)
     - bench
   * - R11
     - serious, not adopted
     - The whole top shifts on phase 0 with tiles 0 and 4, about 20,600 flops against about 8,400
       on each other phase, almost five tiles' worth of current at once.
     - Not adopted. The specification fixes two tiles a phase, and with the top on phase 0 most
       links between a tile and the top cross a phase step, as it describes. A floorplan row sees
       at most one tile and about 2,800 strip flops switching together, and static IR is judged on
       average power, which phasing does not change. It stays a known weakness.
     - top shift runs with each phase alone, and the drop at the worst phase's window
     - run 039: phase 0 draws 1.6 times the shift average in its window; the bound of its drop
       sums to 2.65% over both levels at 1.25 x

Second reading
==============

A second reading of the plan found three more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 26 24 8

   * - id
     - severity
     - failing case
     - decision
     - covered by
     - status
   * - S1
     - serious
     - Nothing governed the clocks between shift and capture. An integrator could leave the 1.475
       GHz clock running and let ``scan_en`` fall in mid-shift, and the tiles would capture a
       varying number of times.
     - In test mode the tester supplies ``clk`` and ``hclk``, holds them low during shift, changes
       ``scan_en`` only while every clock is low, and gives one launch and one capture pulse. Each
       shift cycle starts with phase 0.
     - *Encoder interface*, section Shift protocol. The scan shift simulation (``make scan-shift``)
       follows that protocol on the routed netlists of both levels: load, one capture pulse with
       ``scan_en`` low and the shift clocks low, unload and flush
     - sim
   * - S2
     - serious
     - Counted from the ``clk`` pin, the 45% output budget of ``lm_parity`` leaves about 352 ps at
       SS for clock latency, clock-to-Q and the output buffer, while the top's tree is balanced to
       the tiles' registers, several hundred ps in.
     - Port budgets count from the mean clock arrival at our registers (the sign-off command's
       ``at_mean_arrival``), so the outside registers are taken to have our insertion delay.
       *Integration notes* tell the chip to balance its tree to that arrival, not to our ``clk``
       pin. Output stage 2 is at the east edge, so the path is clock-to-Q and a short wire.
     - sign-off timing with the budgets at the mean arrival
     - sign-off timing passes (run 032): setup +6.5 ps, hold +0.1 ps
   * - S3
     - serious
     - A snapshot requested just after ``hresetn`` could complete on the previous acknowledge, still
       high, and return stale counts.
     - The hclk side keeps a pending bit and raises req only while its synchronised ack is low. The
       ack synchroniser has no reset, and the write clears done. The top bench then showed that an
       ack still in flight for a request that ``hresetn`` dropped can rise after a new request has
       read ack low, so ``hresetn`` now has a minimum of 4 hclk cycles, which covers that ack's rise,
       fall and synchroniser.
     - top snapshot and reset_ahb, with ``hresetn`` at 4 hclk cycles
     - bench

Tile clock lag
==============

Run 036 proposed a change to the clocking of the top: each tile's registers aimed 30 ps after the
top's mean arrival at SS, 20 ps at TT and 12 ps at FF, by the tree stage's balance buffer, to cut the
hold cells on the parity paths out of the tiles. It was reviewed in the same way as the plan, by a
reviewer who had no part in it and was given the requirements, the plan and the specification. The
change was not adopted.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 20 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - T1
     - serious
     - Read flat, a port budget counts from the register nearest the mean over both levels'
       registers, and the tiles hold 33,480 of 45,421. A 30 ps lag moves that reference about 22 ps
       later at SS, and the framer bits miss setup.
     - Not adopted. The tiles are aimed at the top's mean again.
     - ``make flat-timing``
     - run 036: func SS setup -16.7 ps
   * - T2
     - moderate
     - One buffer after the tree cannot bring every tile to its aim, and the aim was set on
       placement estimates, while extraction moves the tiles 5 to 25 ps later against the top.
     - Not adopted. The ECO stage's rebalance on the extraction stays the only correction.
     - tile balance reports of the tree and ECO stages
     - run 036
   * - T3
     - moderate
     - The parity paths out of the tiles hold at FF with about 10 ps over the margin on the routed
       layout, and the paths into the tiles have over 70 ps of setup at SS at sign-off, so neither
       reason holds there.
     - The ECO stage's delay-cell steps judge the extracted slack (run 037).
     - sign-off slack
     - run 037
   * - T4
     - minor
     - The baseline margins quoted were tree-stage estimates, not sign-off figures.
     - Run records quote sign-off's figures of the same layout.
     - run records
     - closed
   * - T5
     - minor
     - The hierarchy spread of the flow counts one point a tile, not every register, and shift mode
       has no skew figure at all.
     - The flat check's skew over every register at SS and FF stands for the limit. Shift is not
       judged for skew, since its crossings are bounded and lockup latches sit at every phase step.
     - ``make flat-timing``
     - open in shift
   * - T6
     - minor
     - The lag at TT was neither used nor measured.
     - Not adopted.
     - none
     - closed
   * - T7
     - minor
     - An ECO that removes a tile's buffer moves the tile up to 13 ps at FF after its hold was
       repaired against it.
     - Hold repair in the ECO stage runs after the rebalance.
     - ECO stage order
     - closed

The reviewer found no fault with the clock gate enables, the tiles' own skew, the scan paths in
shift, the clock-pin slew at TT and sign-off's port-register check.

Clock entry and trees of release 1.1
====================================

Release 1.1 moves ``clk`` to the west edge, builds both levels' clock trees from LVT buffers, gives
each row of tiles one clock buffer in the middle channel and places the core clock mux in the middle
channel at half the die's height (runs 042 to 044). This departs from the floorplan and clocking of
the specification, so it was reviewed in the same way as the plan, by a reviewer who had no part in
it and was given the requirements, the specification and the change. The review read the change as
it stood at global route, before the tile row buffers and the repair changes of run 044.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 20 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - C1
     - serious
     - One buffer drove the clock muxes of tiles 0 to 3 over up to 128 um, and routing made tiles 0
       and 1 43 ps later than the top's mean at SS. The flat reading against both levels' registers
       would move its reference about 17 ps later.
     - Each row of tiles takes ``clk`` from one buffer in the middle channel, 37 um from either mux,
       placed before the tree is built (run 043).
     - ``make flat-timing-both-levels``: setup +8.0 ps at SS, hold +4.9 ps at FF (run 046c)
     - closed
   * - C2
     - serious
     - 11,875 delay cells at global route against an aim of 8,000. The worst framer bit needed 73 ps
       at FF: 26 ps of derates, its register 21.5 ps after the mean, the reference 12.2 ps before it.
     - Leaf clusters of 32 registers within 20 um, hold repair that pads only the ends that miss its
       margin, and hold repair at global route alone (run 044). Picking the reference again on the
       routes' estimates added 836 cells and was not taken. The aim is still missed (run 044).
     - run 044
     - open
   * - C3
     - moderate
     - The hand-off constraints name one reference register for SS, TT and FF, and RVT clock gates
       scale unlike LVT buffers, so no register may lie near the mean at all three corners. Nothing
       failed on the offsets.
     - ``make handoff-check-reference`` fails above 1.0 ps at any corner, and a fault target shows it
       failing.
     - ``make handoff-check``: 0.8 ps at most (run 046c)
     - closed
   * - C4
     - moderate
     - Global route overflowed by 2 tracks over tile 7's north edge, and the routing adjustment had
       been lowered to 0.22 without a reason.
     - The adjustment is 0.25 again. With the top's rows a row in from the north edge (run 045), the
       route has no overflow.
     - the global route gate
     - closed
   * - C5
     - moderate
     - The specification, the interface and the integration notes still put ``clk`` on the south
       edge, and the latency figures were release 1.0's.
     - Rewritten: floorplan table, edge counts, the ``clk`` entry, the port table, the integration
       notes' pins and latency.
     - documents
     - closed
   * - C6
     - minor
     - A line end on the new M6 pin could cross the west edge.
     - The hand-off GDS check fails on any shape past any edge (run 045).
     - ``make handoff-check`` (run 046c)
     - closed
   * - C7
     - minor
     - The ``shift_clk0`` tree took 14 buffers and 781 um of wire, with five buffers stacked to delay
       the AHB mux's branch.
     - Shift hold is judged by sign-off at every corner: +6.9 ps at FF (run 046c).
     - sign-off slack
     - closed
   * - C8
     - minor
     - A per-pass hold margin was read in the hold repair but set nowhere.
     - Removed.
     - flow
     - closed
   * - C9
     - minor
     - The RTL's clock muxes (AO22x2_R with a keep attribute) became AO22x2_L at the tree stage.
     - Kept as a flavour swap. The cell's function and structure stay as written, which is what the
       glitch-free mux needs, and sign-off proves the final netlist equal to the synthesised one.
       Holding them at RVT cost 6 ps of latency at the tree stage (run 043). The specification says
       so.
     - sign-off equiv
     - closed
   * - C10
     - minor
     - Electromigration on the BUFx24 root and crosstalk beside its wire over tile 2 are not checked.
     - The kit gives no current limits, so electromigration stays unchecked, and no limit asks for
       crosstalk. Both are written down as unchecked.
     - none
     - open

The reviewer found no fault with the west pin's place between the straps, the lockup latches into
tile 0, the phase steps in shift, capture mode, leakage of the LVT clock buffers and the tile's gate
sizes.

Code table amendment of release 1.2
===================================

Release 1.2 changes one circulant of the code table by a metal-only ECO of release 1.1's tile (run
047). The ECO's plan (the patch, the rewiring, the held wires, the frozen list and what the top signs
off again) was reviewed before the layout work by a reviewer who had no part in it and was given the
requirements, the specification and the plan. E1 to E4 were known before the review, R1 to R7 are the
reviewer's. Release 1.3 moved the amended entry into the RTL and retired the ECO's patch, stages and
checks, so the targets named below are those of commit c09a4b8.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 20 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - E1
     - serious
     - A wrong entry (13 in circulant 0, or 51 in circulant 1) passes the generator's check, the
       vectors, the bench and equivalence, since all of them read the patched table.
     - A check in ``eco/`` states the amendment typed in and reads neither the package nor the
       generator to learn it. It sends each bit of column 13 alone through the model and a netlist.
     - ``make eco-amendment-check`` and its three fault targets
     - closed
   * - E2
     - serious
     - Run from the release tree, the ECO's bench and gate checks read release 1.1's test inputs,
       and flat timing reads release 1.1's tile parasitics.
     - The checks run from the patched copy in ``build/eco/tree``, with the ECO'd tile's netlist,
       DEF and parasitics passed by path.
     - ``make own-checks-eco``
     - closed
   * - E3
     - serious
     - An ECO wire on M5 or M6 can meet a top wire laid through the tile abstract's openings.
     - The ECO routes on M2 to M4 only and keeps every shape from M5 and V4 up, which the frozen
       layers check. The ECO'd abstract is compared with release 1.1's before the top's sign-off.
     - ``make eco-lef-compare`` and the tile's frozen check (run 047f)
     - closed
   * - E4
     - serious
     - An incremental route moves neighbours and clock trunks, which breaks any bound on rerouted
       nets and moves the clock arrival that the frozen top was closed against (+6.9 ps of hold at
       FF in sign-off, +4.9 ps flat).
     - Every other wire is a fixed shape while the joins route, and only signal nets with no wire
       above M4 and no clock may move where a route leaves markers. No clock net changes. The
       Liberty arcs are compared with release 1.1's, within 1 ps.
     - ``make eco-liberty-compare``; the goal on rerouted nets (146, run 047f)
     - closed
   * - R1
     - serious
     - The plan destroyed the changed nets and routed them on M2 to M4, but 109 of the 112 have M5
       or M6 wires in release 1.1, which the frozen layers keep.
     - Each changed net keeps its wiring. The branch of a moved pin is cut back below M5 and the
       pin joins its new net's M2 or M3 wiring. M5 and M6 pieces whose branch below was cut back
       stay as dead ends.
     - run 047a, 047b and 047f
     - closed
   * - R2
     - serious
     - Both levels' synthesis hashes read the package, so an ECO check run in the patched copy
       with only the netlist and parasitics given rebuilds the top from the patched RTL, and through
       a shared build folder overwrites release 1.1's databases.
     - ECO outputs go to folders of their own. No ECO rule names a release 1.1 file as a
       prerequisite, and make in the copy is asked only for check targets with every input by path.
     - run 048, which rebuilt no stage of release 1.1
     - closed
   * - R3
     - moderate
     - In the copy the locked folder is absent, so the ECO's sign-off reads the lock check as N/A,
       and a patch that touched a locked bench would go unseen.
     - The patch may touch the generator, the package and the tile's vectors alone.
     - ``make eco-patch-scope`` and its fault target
     - closed
   * - R4
     - moderate
     - The hand-off rules build every file from release 1.1's tile, so ``make handoff`` after the
       ECO would ship release 1.1's tile views and a top GDS merged with release 1.1's tile.
     - Release 1.2's hand-off is built into a folder of its own from the ECO'd tile and the top's
       GDS merged again with it.
     - ``make handoff-eco handoff-check-eco``
     - closed
   * - R5
     - minor
     - The tile's configuration fixes its file paths, so the ECO's configuration cannot include it
       and must repeat the modes, port budgets, the scan table and the latch allowance. Left out,
       the port budgets go unchecked.
     - The ECO's configurations repeat them, and the top's macro entry reads the ECO'd tile's report.
     - run 047f
     - closed
   * - R6
     - minor
     - The ID register reads the same value on release 1.1 and 1.2, although one input block gives
       different parity.
     - The version field counts the register map, not the code table. The release notes give the
       code revision.
     - document review
     - closed
   * - R7
     - minor
     - The fallback of new cells removes fill, which breaks the frozen base layers and placement
       while only the new cells are listed as exceptions.
     - Not needed, since the ECO adds no cell.
     - run 047f
     - closed

The reviewer found no fault with the amendment's reach (lane 1 rotator 1's shifts stay distinct, so
the stager's tables, the tree masks and the top do not change), the netlist's form at all 64 bits, the
loads left on every net that loses a pin, and the timing of the rotated bits (at least +124 ps of
setup at SS and +66 ps of hold at FF before the ECO). No top wire on M2 to M5 lies over the area of
the change in any of the eight tiles.

Base-layer revision of release 1.3
==================================

Release 1.3 moves the amended code table into the RTL, rebuilds every layer, adds spare cells at
both levels and gives the tile an abstract on whose pins the top lands without repair (runs 050 and
051). Its plan was reviewed before the layout work. B1 to B5 are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 20 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - B1
     - serious
     - A cluster with every function that the tile uses is 35 cells. 32 of them take the placed
       utilization to 62.1% and the routed one to 63.5%, over the floorplan check's 62% and above
       the 63.2% at which the next smaller outline overflowed.
     - Each level's list is fixed from its own histogram (14 cells and 2.03 um2 a tile cluster),
       and the floorplan writes the clusters' cells, area and planned utilization before anything
       is placed around them.
     - *SC-LDPC encoder specification*, Spare cells; the floorplan report and check; the tile's
       global route without overflow (run 050)
     - closed
   * - B2
     - serious
     - A keepout kept only on the pin's own layer leaves the 224 covered M5 shapes, so the top's
       first route meets run 046a's M5 markers again.
     - Each pin's wire stays on the pin layer past the pin and its keepout. The cut and metal
       layers below and beside the pins (V4, V5, M4, M5 and M6) are blocked near the edges while
       the tile routes, and each pin's own track is blocked where the wire must have left it.
     - ``make lef-keepout`` and its fault (362 shapes on release 1.2's abstract, none on 1.3's);
       the top routed with the landing repair removed and sign-off's routing check (run 051)
     - closed
   * - B3
     - serious
     - Spare flops held out of the chains fail the floorplan and scan check ("scan flops are in no
       chain"), and a flop that is stitched and clocked cannot have every pin tied.
     - The spare flop is an ordinary scan flop: stitched by place, clocked as a sink of the tree,
       with only D on the tie net. The spare check exempts its scan pins, clock and output.
     - the spare check and its fault; the floorplan and scan check; the scan shift simulation
       through every chain (run 051)
     - closed
   * - B4
     - moderate
     - The plan named families that do not follow the tile's netlist (it holds 2 NAND2 and 3
       AOI21 cells), and left out OR2x2 (4,932 cells), the OA family (1,793) and FAx1 (985).
     - The lists come from each level's histogram.
     - *SC-LDPC encoder specification*, Spare cells
     - closed
   * - B5
     - moderate
     - The view writer takes every database obstruction for a reserved band of the parent's buses,
       so routing blockages beside the pins would each become a band and stop it (run 046b).
     - The view writer takes only blockages across the tile's whole width as bands and drops the
       pin access blockages (840) before it writes the abstract.
     - ``make ldpc_tile-views`` and ``make handoff-check`` on the new tile (run 051)
     - closed

Checked without a finding
=========================

- Throughput of 472 Gb/s a tile and 3.776 Tb/s for eight at P = 5, and so 566 Gb/s and 4.531
  Tb/s at the P = 6 that the first synthesis chose.
- The loop of 2 cycles against 5 and the latency of 5 against 7 (3 and 7 with both optional
  stages), neither changed by gaps.
- Slot reuse at a block's close, the dual-diagonal closure and its flattened form.
- Phase order 0, 0, 0, 1, 1, 2, 2, 3, 3, 3 with transparent-low lockup latches, with 625 ps or more
  of hold margin at each step and no two neighbouring tiles on one phase.
- The snapshot handshake under either reset alone, with shadow registers that have no reset.
- The M6 bands, with a third of the tile's tracks for the widest bus over a tile (386 wires at
  P = 6 against 640 tracks), and a run of about 94 um of M6 across a tile.
- Die edges of 3,088 west and 2,568 east pins along 562 um, and 112 south pins.


Release 1.4
===========

Release 1.4 keeps release 1.3's tile and recovers the top's area and power at the cause of its hold
delay cells, traces its static drop and gives the top an abstract that a chip's router lands on (runs
052 to 054). D1 to D4 are the plan's review findings.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 20 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - D1
     - serious
     - The tile's pin access needs its rows and straps about 1 to 1.5 um inside the edge. The top's rows
       start at the die edge and its first M5 pair lies 0.30 to 0.612 um in, with a via stack and an M4
       pad under each follow-pin crossing, so about 1,030 of the 3,088 framer pins could not keep their
       wire past the keepout.
     - The top's edge pins get a zone of their own: per-pin blockages of the layers and cuts beside each
       pin up to its first usable track, a track block where the wire must have left the pin layer, and
       the first M5 strap moved from 0.300 to 0.444 um so that its pads clear the zones. The floorplan
       stops on any supply shape inside a zone. Rows and outline are unchanged.
     - ``make lef-keepout`` on both abstracts (4,101 shapes on release 1.3's top abstract, none on
       1.4's) and its fault; sign-off's routing check; the top's drop run (run 054)
     - closed
   * - D2
     - serious
     - The top's count moved with the tile build alone (7,861 to 19,585 in run 050), and every tile stage
       hashes the common scripts and the router's hooks, so a change made for the top can run the tile
       again and move its views.
     - The tile's final DEF and views are compared by hash with release 1.3's, and the top's fix is shown
       on release 1.2's tile as well.
     - ``make tile-hash`` and its fault; the fix on release 1.2's tile (run 053)
     - closed
   * - D3
     - moderate
     - Flat timing against both levels' registers is reported, not judged, and takes a tile register as
       its reference, so a top that meets it can still fall behind release 1.3 on the judged reading.
     - The aim is set on the judged reading against the top's register in every mode at SS and FF,
       and the both-levels reading is run in the release and reported with its figure.
     - ``make signoff`` (flat timing against the top's register); ``make flat-timing-both-levels``
       (run 054)
     - closed
   * - D4
     - moderate
     - The spare cells sit in the placed count and in the power, so a count or power aim could be met
       or missed by them alone.
     - Every count and power figure gives the spares apart.
     - the release table in *Releases*, Release 1.4
     - closed

Release 1.5
===========

Release 1.5 gives every clock gate of the top ``scan_en`` as its test enable, as the tile's gates
have, and keeps release 1.3's tile (runs 055 and 056).

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 20 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - E1
     - serious
     - The top's 42 clock gates (each tile's gate, input stage 2, both output stages, the eight
       counter gates, the shadow gate and the BLOCKS copy gate) took ``test_mode`` as their test
       enable, so each was open in capture whatever its enable. A stuck enable of any of them, such
       as a stuck-at-0 on a tile gate's enable that leaves its stream dead, passed every capture
       pattern. With ``clk`` and ``hclk`` running in capture and no block, BLOCKS0 read 0x17 about 20
       cycles later, since the counters, shadows and copies loaded at every edge.
     - Every gate of the top takes ``scan_en``: open in shift, following its enable in capture. The
       capture-mode false path to the gates' enables is gone, so the enables are timed in capture as
       in function mode, and the exception premises name ``scan_en`` for the top's gates too.
     - the top bench's capture run (fails on the earlier RTL with the message above); the gate
       checks' capture rule and the fault top_tile_gate_test_mode; ``make exception-premises`` and
       its fault on a gate moved to ``test_mode``
     - closed
