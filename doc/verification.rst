============
Verification
============

Each level has a self-checking bench written from *SC-LDPC encoder specification* and *Encoder
interface*, not from the RTL. Both benches predict every parity block with the reference functions in
tb/ldpc_ref_pkg.sv, which follow the same equations as the Python model (model/ldpc_model.py). The
model checks its own chains against the full parity-check matrix, independently of its encoder, and
the tile bench compares the RTL with the model's vectors in tests/cases/ bit for bit.

Benches
=======

Each run is selected by ``+test=NAME`` and ends in ``BENCH PASS``. The sign-off command runs them in
Verilator with ``+period_ns=0.6779`` added.

.. list-table:: Tile bench (tb/ldpc_tile_tb.sv)
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it drives and checks
   * - workload
     - random blocks at full rate; throughput and the latency of the last beat to its parity
   * - shift
     - ``scan_en`` high at 2.5 ns with random scan inputs, then a chain encoded before and after
   * - back_to_back
     - a new chain 0 to 3 cycles after the last beat of a chain (review finding R1)
   * - gaps
     - gaps of 1 to B + 2 cycles after each beat position, and random gaps (R2)
   * - start_any
     - ``in_start`` on every beat position of a block
   * - reset
     - ``rst_n`` in mid-traffic at 1 and 8 cycles from a random state, then a beat in the first cycle
   * - vectors
     - the model's vectors, with two abandoned partial blocks
   * - random (seeds 1, 2)
     - all of the above mixed

.. list-table:: Top bench (tb/ldpc_top_tb.sv)
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it drives and checks
   * - workload
     - all eight tiles at full rate; throughput
   * - shift
     - test mode, the four shift phases, random ``scan_in``; no unknown on ``scan_out``
   * - reset_core
     - ``rst_n`` alone in mid-traffic at 8 cycles, from random and all-ones states (R5)
   * - reset_ahb
     - ``hresetn`` alone at 4 hclk cycles, a write and a read in the first cycle after it (R6)
   * - resets_all
     - both resets together, then an access in the first cycle after each ends
   * - snapshot
     - snapshots while counters run, merged requests, each reset in each cycle of the handshake,
       and a request in the first cycle after ``hresetn`` while the old ack is high
   * - enable
     - ENABLE written in mid-block and as a block closes, and falling in each of the 9 cycles from
       a block's last beat (R10)
   * - registers
     - every register, read-back, unmapped offsets
   * - random (seeds 1, 2, 3)
     - all of the above mixed

Figures from the sign-off command's runs at commit 866b14c:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - tile
     - top
     - bar
   * - throughput (Gb/s)
     - 566.46
     - 4,531.6
     - 472 and 3,776
   * - parity latency (cycles)
     - 5
     - 9 at the top's pins
     - 7 at the tile
   * - line coverage
     - 100%
     - 100%
     - 90%
   * - branch coverage
     - 100%
     - 100%
     - 90%
   * - mutants caught, all modules
     - 30 of 30
     - 27 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 17 of 20
     - 14 of 20

Surviving mutants
=================

Every survivor was read. None of them has a test that could catch it at the level's ports in a
cycle-based simulation, for the reasons below. We changed neither the design nor the draw.

- Tile, ``u_closure.fold_valid_q`` stuck at 1, and ``u_rotator_array.valid_q`` stuck at 1. Both only
  open a clock gate. The coupled terms are steered by their own one-hot selects and the tree inputs
  by their masks, both of which are zero on a cycle without a beat or a fold, so the extra edges
  load the same value.
- Top, the inverted clock of tile 1's parity gate. The parity register then loads half a cycle
  early from a closure register that is already stable, which a zero-delay simulation cannot see.
  Equivalence checks each register's clock edge and would fail such a netlist.
- Top, tile 3's shift clock inverted at its mux. The RTL has no chains (they are stitched in the
  layout), so only the scan shift simulation of the netlists can see a changed shift phase.
- Top, three mutants of a drain counter (bits stuck or inverted). Each only lengthens the drain or
  shortens it to no fewer than the 7 edges that the tile and output stages need; a longer drain only
  keeps a tile's clock running.
- Top, tile 6's ``running_q`` set by reset. The top never forwards a beat before a start, so the
  tile's own rule of dropping beats before the first start is not visible at the top. The tile
  bench catches this mutant at its level.

Equivalence
===========

The equivalence checker proves the netlist of each level's last stage equal to the RTL (``make
LEVEL-equiv``), with ``scan_en`` held at 0 and the scan outputs taken off both designs. At the top the
tiles are compared at their pins. The tile's routed netlist is proved against the RTL in one step. The
top's routed netlist holds the tree builder's copies of the clock gates, which have no partner in the
RTL, so it is proved in three steps: the placed netlist against the RTL, the netlist after the tree
against the placed one, and the routed netlist against the one after the tree. The last two steps pair
every register with its namesake and each gate copy with its original, and compare the scan paths too.
The step against the RTL leaves out the scan paths (``scan_out`` and tile 0's ``scan_in``, which the
top chains feed through their lockup latches) and, since the top has several clocks, glitches and
clock-domain crossings. The scan shift simulation covers the chains. Each proof is seen to fail on a
netlist with an inverter turned into a buffer, and at the top also on one with a gate copy's enable
tied high.

Scan shift
==========

``make scan-shift`` simulates the routed netlists of both levels together: a load through every path
with the four shift phases, one capture pulse, an unload and a flush, with random ``scan_in``. It
compares every ``scan_out`` bit, and the state of every chain flop after each step, with a cycle model
of the paths. ``make scan-shift-tile`` does the same for one tile on its own pins. The model takes
every chain, the order of the tiles along each path, the retiming flop and the sense of each flop
from the chain order files (*Integration notes*, section Chain order), which are written from the
same final databases as the netlists. A file whose cells differ from the netlist's, or whose path
lengths do not add up, is refused.

Two fault targets show the check failing. ``scan-shift-fault`` swaps the scan inputs of two flops of
tile chain 0 in the netlist. ``chain-order-fault`` gives the tile check a chain order with two flops
of chain 0 swapped and one with a flop of chain 0 left out, and CI runs it in its self-test.

=========================  ===========  ==============  =========  ======
run on run 032's layouts   chain flops  path lengths    result     time
=========================  ===========  ==============  =========  ======
``scan-shift``             45,621       5,702 to 5,711  PASS       66 s
``scan-shift-tile``        4,177        522 to 523      PASS       4 s
``chain-order-fault``      4,177        522 to 523      both fail  11 s
=========================  ===========  ==============  =========  ======

Timing exceptions
=================

The top's constraints cut some paths inside one clock. Each cut rests on a mode's constants and on
the wiring below, which ``make exception-premises`` checks on the routed netlists of both levels (CI
runs it, and ``exception-premises-fault`` shows it failing on a top netlist whose first clock gate
takes its test enable from ``scan_en``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - exception
     - modes
     - why no register samples the path
   * - false path to the enables of the top's clock gates
     - capture
     - ``test_mode`` is 1, and every clock gate of the top takes its test enable from the
       ``test_mode`` pin through buffers alone, so each gate is open whatever its enable.
   * - no hold check into the tiles' ``rst_n`` and ``in_*``, through their ``out_*``, into the
       gates' enables and from the framer pins (each with a bound of two phase steps)
     - shift
     - ``scan_en`` is 1, and every scan flop of both levels takes its scan enable from the
       ``scan_en`` pin through buffers alone, so it loads its scan input. Every tile register is
       such a flop or a lockup latch, the tiles' gates take ``scan_en`` as their test enable, and
       the top's gates are open as in capture.
   * - false path to the tiles' ``scan_in``
     - func, capture
     - ``scan_en`` is 0, and a tile's scan inputs reach scan inputs of its flops alone, which a flop
       loads only with ``scan_en`` high.
   * - false path through the tiles' ``scan_out``
     - func, capture
     - a tile's scan outputs reach the next tile's scan inputs (as above) and the eight retiming
       flops, which drive the ``scan_out`` pins alone. The interface defines ``scan_out`` only while
       shifting.
