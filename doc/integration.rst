=================
Integration notes
=================

``ldpc_top`` is handed over as a hardened block of 176.04 x 561.60 um. It contains eight placed
copies of the hardened ``ldpc_tile`` and needs nothing else inside. The Makefile builds the views:
GDS, LEF, Liberty at SS, TT and FF, the gate netlist, SPEF, and the SDC of each mode (func, shift,
capture). Ports, registers and every timing and reset rule are specified in *Encoder interface*, and
the floorplan and budgets behind these notes in *SC-LDPC encoder specification*.

Figures marked *planned* are estimates, replaced by measured ones once the runs that give them
have been made.


Clocks and latency
==================

====================================  ======================  ==================================
clock                                 period                  source
====================================  ======================  ==================================
``clk``                               677.9 ps (1.475 GHz)    chip, in test mode the tester
``hclk``                              1.333 ns (750 MHz)      chip, asynchronous to ``clk``
``shift_clk0`` to ``shift_clk3``      2.5 ns, 625 ps apart    tester
====================================  ======================  ==================================

Our port budgets count from the mean arrival of each clock at our own port registers, not from our
clock pins. The outside registers (the framer's launch registers, the line mapper's capture
registers, the AHB fabric) are assumed to be clocked at that same mean arrival. The chip's clock
tree must therefore be balanced to our registers' mean arrival, which means reaching our ``clk`` pin
earlier than its own registers by our insertion delay. The Liberty gives that delay (several hundred
ps, *planned*).

``lm_parity`` shows why. Its 45% output delay leaves 677.9 x 0.55 - 20.3 = 352 ps at SS for
clock-to-Q, the output buffer and the wire from output stage 2, which sits at the east edge. If the
chip balanced its tree to our ``clk`` pin instead, our insertion delay would come out of those 352
ps and the path would fail.

``hclk`` follows the same convention. In test mode the tester drives ``clk``, ``hclk`` and the four
shift phases, and the phases must reach our pins 625 ps apart.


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
     - 677.9 - 339 - 20.3 uncertainty - 36 setup = 283 ps to input stage 1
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
     - ``rst_n`` may be asserted asynchronously. ``hresetn`` is synchronous to ``hclk``

``test_mode`` and ``scan_en`` are static in every mode and change only while every clock is low.


Pins
====

=====  =====  ========================================================================
edge   pins   ports
=====  =====  ========================================================================
west   3,088  ``fr_data``, ``fr_valid``, ``fr_start``
east   2,568  ``lm_parity``, ``lm_valid``
south  112    ``clk``, ``rst_n``, ``hclk``, ``hresetn``, AHB-Lite, test and scan
=====  =====  ========================================================================

The framer pins of tiles 2r and 2r+1 lie along tile row r (row 0 at the south), ordered by bit
index, and the line-mapper pins the same way on the east edge. The LEF gives each pin's layer and
position. ``clk`` is at the middle of the south edge.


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

Its views come with the top for flat timing and LVS. The chip instantiates only the top.


Power
=====

- VDD and VSS bumps alternate on a 50 um array centred on the die, 4 columns by 11 rows, 22 bumps a
  rail. Each rail has a bump every 70.7 um on the diagonal. The layout places the pads, and its DEF
  gives their positions.
- We assume a 20 um bump pad. The package must confirm it, since the grid's drop depends on it.
- M8 and M9 carry only power and are fed only under the bump pads. The block uses every metal
  layer, so no chip wiring can pass over it.
- Static IR drop inside the block is at most 3% per rail at 1.25 times the power of either workload,
  split 1.0% to the tiles and 2.0% to the top. The package's and the bumps' own drop come on top.
- The block takes about 0.42 W at TT with every tile encoding random data at full rate
  (*planned*).


Scan
====

Scan path i runs ``scan_in[i]``, top chain i, chain i of tiles 0, 4, 1, 5, 2, 6, 3 and 7, and a
retiming flop, to ``scan_out[i]``. Tile k shifts on phase k mod 4 and the top on phase 0, so the
phases along a path are 0, 0, 0, 1, 1, 2, 2, 3, 3, 3. Every chain ends in a lockup latch. A path is
about 5,700 bits (*planned*), and the chains invert at every scan flop.

The order is fixed and must not be stitched again at the chip. A chip chain ahead of ours drives
``scan_in`` from phase 0 within the test budget, and one after ours samples ``scan_out`` on phase 3.


Reset sequence
==============

#. Power up with ``rst_n`` and ``hresetn`` low, ``test_mode`` and ``scan_en`` low, and the shift
   clocks low.
#. Start ``clk`` and ``hclk``.
#. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles,
   with ``clk`` running.
#. Release them, in either order.
#. Write ENABLE. Each framer stream then starts a chain with ``fr_start``. Beats in the first six
   clk edges after ``rst_n`` rises may be dropped, and beats before the enable is seen are dropped.

Either reset may also be asserted alone at any time, with the outcome given in *Encoder interface*,
section Resets.


Test mode
=========

- In function mode ``test_mode`` and ``scan_en`` are low and the shift clocks are held low.
- The tester supplies ``clk`` and ``hclk`` in test mode and holds them low during shift.
- ``scan_en`` and ``test_mode`` change only while every clock is low.
- Each shift cycle starts with phase 0, after a capture and from idle.
- A capture is one launch and one capture pulse on ``clk`` (and ``hclk``).
- In test mode the core reset follows ``rst_n`` directly, and every tile's clock gate is open.
- Both resets are applied before returning to function.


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
and 5 (phase 1), 2 and 6 (phase 2), 3 and 7 (phase 3), and the retiming flop on phase 3. The paths
of the run 032 layouts, in flops, are:

====  =========  ===========  =======  ======  ============
path  top chain  each tile    retime   length  ``scan_out``
====  =========  ===========  =======  ======  ============
0     1,525      522          1        5,702   inverted
1     1,526      522          1        5,703   as shifted in
2     1,525      522          1        5,702   inverted
3     1,526      522          1        5,703   as shifted in
4     1,526      522          1        5,703   as shifted in
5     1,525      522          1        5,702   inverted
6     1,526      522          1        5,703   as shifted in
7     1,526      523          1        5,711   as shifted in
====  =========  ===========  =======  ======  ============

Each path also holds 9 lockup latches, one behind the top's chain and one in every tile.


What the chip provides
======================

- ``clk`` at 1.475 GHz, with its tree balanced to our registers' mean arrival as read from our
  Liberty.
- ``hclk`` at 750 MHz, in any phase relation to ``clk``.
- ``rst_n`` (asserted asynchronously if need be, low for 8 or more ``clk`` cycles) and ``hresetn``
  (synchronous to ``hclk``, low for 4 or more ``hclk`` cycles).
- An AHB-Lite master or interconnect. Our slave never inserts wait states and ignores ``hsize``.
- Framer registers within the input budget, marking the first beat of each chain with ``fr_start``.
- Line-mapper registers within the output budget that take every ``lm_valid`` pulse, since there is
  no back-pressure. A tile gives at most one pulse every 5 cycles.
- The bump array and pads above, and the package's share of the supply drop.
- Tester control of ``test_mode``, ``scan_en``, the four shift phases, ``clk`` and ``hclk``, by the
  rules above.
