=================
Integration notes
=================

``ldpc_top`` is handed over as a hardened block of 176.256 x 562.41 um. It contains eight placed
copies of the hardened ``ldpc_tile`` and needs nothing else inside. Ports, registers and every
timing and reset rule are specified in *Encoder interface*, and the floorplan and budgets behind
these notes in *SC-LDPC encoder specification*.

Figures marked *planned* are estimates. The measured ones come from the routed layouts of release
1.5 (run 056), which signed off at both levels, unless a run is named beside them.

Release 1.5 keeps release 1.3's tile, whose views are equal by hash, and rebuilds the top, whose
clock gates now take ``scan_en`` as their test enable. An integrator must take the top's views again.
Its ports, pin order, outline, supply pins, port budgets and spare cells are unchanged. In capture
every clock gate of the top now follows its enable, so a capture pattern that needs a tile clocked
loads that tile's gate enable register with 1; shift is unchanged (*Releases*, Release 1.5).

Release 1.4 keeps release 1.3's tile, whose views are equal by hash, and rebuilds the top. An
integrator must take the top's views again. Its ports, pin order, outline, supply pins, port budgets
and spare cells are unchanged; its edge pins now keep their wire on the pin layer past the pin and its
end-of-line keepout, so its abstract lays no obstruction within the keepout of any pin shape (see
LEF). It carries 7,585 hold delay cells against 20,089, and its clock arrives about 11 ps earlier
(*Releases*, Release 1.4).

Release 1.3 is a new base-layer revision. Against release 1.2 an integrator must take every view
again, since every layer of both levels was rebuilt. The top's ports, pin order, outline, supply pins
and port budgets are unchanged. Both levels now carry spare-cell clusters for later metal-only
changes, listed in ``LEVEL_spares.txt``. The tile's pins keep their wire on the pin layer for at least
0.46 um from the edge, so its abstract lays no obstruction within the end-of-line keepout of a pin
shape. The encoder's output is that of release 1.2, whose amended code table is now in the RTL.


Hand-off views
==============

``make handoff`` writes the views of both levels from their final databases into
``build/handoff/ldpc_top/`` and ``build/handoff/ldpc_tile/``, and rebuilds whatever final stage
they rest on. Each folder has a ``manifest.txt`` that gives every file's size and SHA-256, the
commit (with a note where the working tree differed from it) and the run, which is given as
``make handoff HANDOFF_RUN=...`` and is otherwise "unrecorded". The chip instantiates only the top.
The tile's files are the views that the top was built with, and serve flat timing, LVS and GDS
merging.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file (``ldpc_top``; the tile's alike)
     - content and use
   * - ``ldpc_top.gds``
     - layout, with the tile's layout and the kit's cell layouts merged in
   * - ``ldpc_top.lef``
     - abstract for placement and routing at the chip: signal pins, supply pins on M9, blockages
   * - ``ldpc_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode, one corner each
   * - ``ldpc_top.v``
     - gate netlist without fill, tap and decap cells, for timing and simulation. The tiles are
       instances of ``ldpc_tile``, whose netlist is the tile's ``ldpc_tile.v``
   * - ``ldpc_top_physical.v``
     - gate netlist with every physical cell and the supply connections, for LVS
   * - ``ldpc_top.spef``
     - parasitics extracted from the final layout. ASAP7 has one set of rules, so one file serves
       every corner
   * - ``ldpc_top_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - self-contained constraints of each mode, for timing the netlist with its parasitics
   * - ``ldpc_top_clocks.txt``
     - mean clock latency at the registers in each mode and corner, which the port budgets of the
       SDC files count from
   * - ``ldpc_top_spares.txt``
     - every spare cell with its cell, place and tie net, for a later metal-only change

``make handoff-check`` checks each view once (see Checks of the views below), and
``make handoff-check-fault`` shows that each of those checks fails on a bad input.


Clocks and latency
==================

====================================  ======================  ==================================
clock                                 period                  source
====================================  ======================  ==================================
``clk``                               677.9 ps (1.475 GHz)    chip, in test mode the tester
``hclk``                              1.333 ns (750 MHz)      chip, asynchronous to ``clk``
``shift_clk0`` to ``shift_clk3``      2.5 ns, 625 ps apart    tester
====================================  ======================  ==================================

Our port budgets count from the mean arrival of each clock at our own registers, not from our
clock pins. The outside registers (the framer's launch registers, the line mapper's capture
registers, the AHB fabric) are assumed to be clocked at that same mean arrival. The chip's clock
tree must therefore be balanced to our registers' mean arrival, which means reaching our ``clk`` pin
earlier than its own registers by the latency below. The figures are the means over the top's own
registers on the extracted routed layout of run 056, midway between early and late arrival, without
derates (``ldpc_top_clocks.txt``). Release 1.4's were 402.8, 309.0 and 256.1 ps for ``clk``.

=================================================  ========  ========  ========
clock, at the top's registers                      SS        TT        FF
=================================================  ========  ========  ========
``clk`` (func and capture)                         402.1 ps  308.6 ps  256.0 ps
``hclk`` (func and capture)                        151.8 ps  111.4 ps  88.9 ps
``shift_clk0`` (shift, top chains and scan_in)     456.0 ps  351.0 ps  291.7 ps
``shift_clk3`` (shift, scan_out retiming flops)    405.5 ps  316.1 ps  264.6 ps
=================================================  ========  ========  ========

``lm_parity`` shows why. Its 45% output delay leaves 677.9 x 0.55 - 20.4 = 352 ps at SS for
clock-to-Q, the output buffer and the wire from output stage 2, which sits at the east edge. If the
chip balanced its tree to our ``clk`` pin instead, the 403 ps of latency would come out of those
352 ps and the path would fail. Release 1.0 had 637.9 ps at SS, so a chip built for it must reach
``clk`` about 231 ps later than before, at the new pin on the west edge.

``hclk`` follows the same convention. In test mode the tester drives ``clk``, ``hclk`` and the four
shift phases, and the phases must reach our pins 625 ps apart. ``shift_clk1`` and ``shift_clk2``
clock only tiles, so no budget counts from them.


Port budgets
============

The outside share is the SDC's maximum delay, and the minimum is 0 everywhere. Every input is timed
with a BUFx4_ASAP7_75t_R driver and every output with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 16 8 26 20 30

   * - interface
     - edge
     - ports
     - outside
     - ours at SS
   * - framer
     - west
     - ``fr_valid``, ``fr_start``, ``fr_data``
     - 50% of clk, 339 ps
     - 677.9 - 339 - 20.4 uncertainty - 36 setup = 283 ps to input stage 1
   * - line mapper
     - east
     - ``lm_valid``, ``lm_parity``
     - 45% of clk, 305 ps
     - 352 ps from output stage 2, clock-to-Q included
   * - AHB-Lite
     - south
     - ``hsel`` to ``hready``, ``hreadyout``, ``hresp``, ``hrdata``
     - 50% of hclk, 667 ps
     - 667 - 40 - 36 = 591 ps to the first register, 627 ps for the outputs
   * - test
     - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 50% of the shift clock, 1,250 ps
     - 1,175 ps. ``scan_in`` on ``shift_clk0``, ``scan_out`` on ``shift_clk3``
   * - resets
     - south
     - ``rst_n``, ``hresetn``
     - 50%
     - ``rst_n`` may be asserted asynchronously. ``hresetn`` may fall asynchronously, as AHB-Lite
       allows, and rises synchronously to ``hclk``

``test_mode`` and ``scan_en`` are static in every mode and change only while every clock is low.


Pins and outline
================

=====  =====  =====  ========================================================================
edge   pins   layer  ports
=====  =====  =====  ========================================================================
west   3,089  M4     ``fr_data``, ``fr_valid``, ``fr_start``
              M6     ``clk``
east   2,568  M4     ``lm_parity``, ``lm_valid``
south  111    M5     ``rst_n``, ``hclk``, ``hresetn``, AHB-Lite, test, scan, shift clocks
=====  =====  =====  ========================================================================

The framer pins of tiles 2r and 2r+1 lie along tile row r (row 0 at the south), ordered by bit
index, and the line-mapper pins the same way on the east edge. ``clk`` enters the west edge on M6 at
y = 235.74 um, the mean height of the tiles' clock pins, and ``shift_clk0`` takes the middle of the
south edge, where ``clk`` stood in release 1.0. The LEF gives each pin's position. Within 1 um of the edge a pin also takes the metal of its
own net on its own layer beside it, up to 0.2 um from the pin, so that a chip wire can land on the
pin without meeting an obstruction's corner.

No shape of either level's GDS lies past its outline, on any layer, and the hand-off GDS check fails
if one does. The top's rows start one row height (0.27 um) in from the south and north edges. Rows
on those edges would put half of each edge rail, the rail's vias up to the M5 straps and the cells'
own layers up to 23 nm past the die, as they did in release 1.0. The chip only has to keep each
layer's spacing from the block's edges.


Abstract and blockages
======================

- Inside a ring 1 um wide along the edge, the LEF blocks M1 to M8 entirely, over the tiles and the
  channels alike. The tiles' reserved M6 bands carry the top's own buses, so they are not free for
  the chip either. No chip wiring may pass over the block.
- Within the ring the pin layers (M4 and M5) and the cuts V3 to V5 are given as their real shapes,
  and the other layers as the merged blockage of their shapes.
- M9 holds only the supply straps, which are the supply pins (below). M8 carries power only and is
  blocked.
- Each edge pin's wire inside the block stays on the pin layer for at least 0.132 um (the pin and
  its end-of-line keepout) and leaves it within 0.2 um, so the LEF gives the pin that whole wire and
  lays no obstruction within the end-of-line keepout of any pin shape (``make lef-keepout``). A chip
  wire may end on any pin. Release 1.3's top abstract had 4,101 such pin shapes (4,051 on M4, 50 on
  M5). The tiles' abstract, on which the top lands, has none either.


Power
=====

- The supply pins in the LEF are the M9 straps: 30 for VDD, centred at x = 3.9 + 5.8 k um, and 30
  for VSS, centred at x = 6.8 + 5.8 k um (k = 0 to 29), each 1.9 um wide and running north-south
  from y = 2.95 to 561.65 um (VDD) or 5.85 to 558.75 um (VSS). The pins also keep the layout's own
  supply pin shapes, the ends of the M1, M2, M6 and M8 rails and straps at the west and east edges.
- VDD and VSS bumps alternate on a 50 um array centred on the die, 4 columns by 11 rows, 22 bumps
  a rail. Column c and row r (from the south-west) have their centre at x = 13.128 + 50 c um and
  y = 31.205 + 50 r um, and are VDD where c + r is even. Each rail has a bump every 70.7 um on the
  diagonal, and each pad covers three or four straps of its rail.
- The pads are not drawn in the block. We assume a 20 um bump pad, which the package must confirm,
  since the grid's drop depends on it. The sign-off drop analysis feeds the grid at these positions
  (``flow/top/power_sources.toml``).
- Static IR drop inside the block is at most 3% per rail at 1.25 times the power of either workload,
  split 1.0% to the tiles and 2.0% to the top. The package's and the bumps' own drop come on top.
- The block takes about 0.42 W at TT with every tile encoding random data at full rate
  (*planned*).


The tile as a hardened block
============================

- ``ldpc_tile`` is 62.1 x 124.2 um. It is placed eight times, all R0, in four rows of two with
  channels under 12 um. Tile k sits in row k / 2 and column k mod 2.
- It routes on M1 to M6 and keeps 16 bands of 41 M6 tracks free (656 of 1,941), which its LEF
  leaves open. The top's buses run over the tiles in those bands.
- Its Liberty gives its clock insertion delay. The top drives each tile's clock pin that much early,
  through a mux and a gate beside the pin, so top and tile registers meet 120 ps of skew across the
  hierarchy, and 60 ps within a tile.
- Its Liberty times each ``scan_out`` from the falling edge of the tile clock alone, when the chain's
  lockup latch opens. The chain's last flop reaches the latch while it is closed, so the latch's D to
  Q arc is left out of the views (not of the tile's own constraints).
- Its supply pins are its M6 straps, which the top's M7 straps reach.


Timing views and constraints
============================

- The Liberty files model the functional mode (``clk`` and ``hclk``, ``test_mode`` and ``scan_en``
  low). Each corner was written in a session of its own from constraints without a driving cell, so
  that no driver delay is counted into the arcs.
- Setup and hold values already hold our 5% derates. Delay arcs (clock to output) hold none and take
  the derates of the chip's timer, as the top took the tile's. Read so, the views agree with flat
  timing of the routed layout to within a picosecond (Checks of the views).
- The model leaves out every exception that names ``-to`` or ``-through``, which in the functional
  mode are all ten, the clock-crossing bounds and the scan links inside the block. No port arc passes
  through them, but such a path inside the block is timed tighter in the view than in the SDC.
- The test modes have no Liberty. They are timed on the netlists with their parasitics and each
  mode's SDC, as the flat timing and sign-off runs do.
- Each SDC was written by the timer from the committed constraints of its mode, read on the routed
  layout with all three corners loaded. It names every object explicitly and needs no script. Each
  port budget refers to one of our registers (``-reference_pin``) whose latency lies within 1.0 ps
  of the mean at every corner, so the file holds at any single corner. The hand-off check fails on
  a larger offset at the top, because the chip's tree is balanced to the mean and the budget moves
  against the chip by the offset. The driving cell is named without its library, and binds to the library of
  the corner that reads it.
- The SDC files name tile pins in a few exceptions. Read hierarchically, with the tiles as blocks,
  they apply as written. Read flat, such a pin is hierarchical and matches no path start or end, so
  those exceptions must be moved to ``-through`` (the project's flat timing does so).
- The tile's functional and capture files are the same, since its constraints tell the two apart
  only by ``scan_en``, which is low in both.


Scan and test protocol
======================

=========  ===========  =========  =========================================================
mode       test_mode    scan_en    clocks
=========  ===========  =========  =========================================================
func       0            0          ``clk``, ``hclk``. Shift clocks low
shift      1            1          ``shift_clk0`` to ``shift_clk3``. ``clk`` and ``hclk`` low
capture    1            0          one launch and one capture pulse on ``clk`` and ``hclk``
=========  ===========  =========  =========================================================

A test runs as follows. Every change of ``test_mode`` or ``scan_en`` is made while every clock
(``clk``, ``hclk`` and the four shift phases) is low.

#. With ``clk`` and ``hclk`` stopped low, raise ``test_mode`` and ``scan_en``.
#. Shift. Each shift cycle pulses the phases in the order 0, 1, 2, 3, 625 ps apart on a 2.5 ns
   cycle, and starts with phase 0, after a capture and from idle. ``scan_in[i]`` is sampled at the
   rising edge of ``shift_clk0``, may change from that edge on and must be stable 1,250 ps before
   the next one. ``scan_out[i]`` changes after the rising edge of ``shift_clk3`` and is stable from
   1,250 ps before the next one.
#. With the shift clocks low, lower ``scan_en``.
#. Capture: one launch and one capture pulse on ``clk`` (and ``hclk``) at the functional period,
   with the shift clocks low and ``rst_n`` held high.
#. With every clock low, raise ``scan_en`` and shift the response out while the next pattern goes
   in, from step 2.
#. After the last unload, lower ``scan_en`` and ``test_mode`` with every clock low, and apply both
   resets before returning to function, since a scan load leaves arbitrary state.

In test mode the core reset follows ``rst_n`` directly, bypassing its synchroniser. Every clock gate
is open in shift and follows its enable in capture, so with ``clk`` and ``hclk`` running in capture
the block works as in function mode.

Scan path i runs ``scan_in[i]``, top chain i, chain i of tiles 0, 4, 1, 5, 2, 6, 3 and 7, and a
retiming flop, to ``scan_out[i]``. Tile k shifts on phase k mod 4 and the top on phase 0, so the
phases along a path are 0, 0, 0, 1, 1, 2, 2, 3, 3, 3. Every chain ends in a lockup latch. The
path lengths, and so the shift cycles of a load, are given once, in *SC-LDPC encoder specification*,
Scan. The chains invert at every scan flop, and their order and polarity come from the chain order
files below.

The order is fixed and must not be stitched again at the chip. A chip chain ahead of ours drives
``scan_in`` from phase 0 within the test budget, and one after ours samples ``scan_out`` on phase 3.


Resets
======

#. Power up with ``rst_n`` and ``hresetn`` low, ``test_mode`` and ``scan_en`` low, and the shift
   clocks low.
#. Start ``clk`` and ``hclk``.
#. Hold ``rst_n`` low for at least 8 rising ``clk`` edges and ``hresetn`` for at least 4 rising
   ``hclk`` edges, with ``clk`` running.
#. Release them, in either order.
#. Write ENABLE. Each framer stream then starts a chain with ``fr_start``. The tiles leave reset at
   one clk edge among the first six after ``rst_n`` rises. Beats sampled before it are dropped, and
   from it on each enabled tile is fed from its next start. Beats before the enable is seen are
   dropped too.

``rst_n`` may be asserted asynchronously and is released through a two-flop synchroniser.
``hresetn`` may fall asynchronously, as AHB-Lite allows, and rises synchronously to ``hclk``. An
edge that meets the fall inside its setup window may not see it, so its 4 edges are counted from the
first that surely does. The two minimum lengths cover the snapshot handshake between
the clocks, which a shorter reset could leave with a late acknowledge. Either reset may also be
asserted alone at any time, with the outcome given in *Encoder interface*, section Resets, where the
lengths are derived.


Checks of the views
===================

``make handoff-check`` ran on the views of run 032 (see the run record *Hand-off views of both
levels*), and again on the views of release 1.0 in run 041, where every check passed (Liberty against
flat timing within 1.05 ps at SS, TT and FF). The figures below are run 032's:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - view
     - check
     - result
   * - top Liberty
     - 18 ports of every interface (11 inputs, 7 outputs), setup and hold or late and early delay
       for both edges at 0 and 40 ps slew, timed on the view in a wrapper and flat on both levels'
       netlists and parasitics, at each corner, within 2 ps
     - 140 values a corner; largest differences -0.71 ps (SS), +0.73 ps (TT), -0.58 ps (FF)
   * - LEF, both levels
     - every layout pin in the abstract with its layer, rectangles, direction and use, and no
       abstract pin shape farther than 0.2 um from its layout pin; the top's M9 supply pins equal to
       its M9 straps
     - 5,770 and 728 pins; the farthest shape 0.163 um away
   * - GDS, both levels
     - one top cell of the level's name, only the kit's layers, every routing layer and the outline
       present, a label for every pin, the tile placed as in the layout and equal to its own GDS, no
       shape past the outline
     - 45 and 33 layers; the top reached 23 nm past its outline, which the check now fails
   * - netlists, both levels
     - the netlist with physical cells holds every placed instance with its master and both supply
       connections, and the other the same less the fill, tap and decap cells
     - 194,475 and 59,805 instances; 53,233 and 28,819 without physical cells
   * - SPEF, both levels
     - read for the top and each tile in the flat session above, parasitics on every driver that has
       a load
     - none missing; 7,880 full-adder outputs without a load have none
   * - SDC, both levels
     - each mode's file alone, at each corner, gives the worst setup and hold slack that the
       constraints gave
     - 18 sessions, equal to 0.01 ps
   * - top clock latency
     - in every mode, the register that each clock's port budgets refer to lies within 1.0 ps of the
       mean arrival at SS, TT and FF. A clock that reaches none of the top's registers has no budget
     - added after run 032. On the reports of run 041, 18 offsets, the largest 0.3 ps


Chain order
===========

The chain order is written from each level's final database by following the wiring from every
``scan_in`` port (``make chain-order``). ``build/ldpc_tile/chain_order.txt`` and
``build/ldpc_top/chain_order.txt`` list each level's chains, and ``build/ldpc_top/scan_paths.txt``
lists the eight paths through both levels as a tester sees them. The files are text, one row per
element, with ``#`` before comment lines.

A chain order row holds chain, position, instance, cell, clock and inverted. The positions run from
0 at the chain's scan input through its scan flops to its lockup latch, and the last row of a chain
names where it ends: the tile's ``scan_out[i]`` port, or at the top the tile pin
``slice[0].u_tile/scan_in[i]``. The clock is the port that clocks the element in shift mode (``clk``
in the tile, a shift phase at the top). Inverted is 1 where the element holds the bit of the chain's
scan input inverted, which alternates along a chain because every scan flop inverts.

A scan path row holds path, step, instance, cell, chain, clock, flops, latches, length and inverted.
Step 0 is ``scan_in[i]``, then come the top's chain, the tile chains and the retiming flop, and the
last step is ``scan_out[i]``. Flops and latches count the element's own, length counts the shift
cycles from ``scan_in[i]`` up to and including the element, and inverted is as above. The row of
``scan_out[i]`` therefore gives the path's length and whether ``scan_out[i]`` shows ``scan_in[i]``
inverted. The lockup latches add no cycle.

Along every path the order is the top's chain i on phase 0, chain i of tiles 0 and 4 (phase 0), 1
and 5 (phase 1), 2 and 6 (phase 2), 3 and 7 (phase 3), and the retiming flop on phase 3.
Each path also holds 9 lockup latches, one behind the top's chain and one in every tile.


What the chip provides
======================

- ``clk`` at 1.475 GHz, with its tree balanced to our registers' mean arrival (Clocks and latency).
- ``hclk`` at 750 MHz, in any phase relation to ``clk``.
- ``rst_n`` (asserted asynchronously if need be, low for 8 or more ``clk`` cycles) and ``hresetn``
  (falling asynchronously if need be and rising synchronously to ``hclk``, low at 4 or more ``hclk``
  edges counted from the first that surely sees it).
- An AHB-Lite master or interconnect. Our slave never inserts wait states and ignores ``hsize``.
- Framer registers within the input budget, marking the first beat of each chain with ``fr_start``.
- Line-mapper registers within the output budget that take every ``lm_valid`` pulse, since there is
  no back-pressure. A tile gives at most one pulse every 5 cycles.
- The bump array and pads above, and the package's share of the supply drop.
- Tester control of ``test_mode``, ``scan_en``, the four shift phases, ``clk`` and ``hclk``, by the
  rules above.
