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
   * - capture
     - capture mode (``test_mode`` 1, ``scan_en`` 0) with ``clk`` and ``hclk`` running: BLOCKS
       reads 0 and a snapshot gives 0 with no block, then traffic on four tiles and then two, with
       every block and snapshot checked as in function mode, and a snapshot back in function mode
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

Both benches also fail when a parity output (``out_valid`` and ``out_parity`` at the tile,
``lm_valid`` and ``lm_parity`` at the top) changes while ``clk`` is low, since every register loads
on a rising edge.

Figures from the sign-off command's runs at commit 866b14c. Its function checks at commit 7f2f665,
with the checks of this note, gave the same coverage and mutant figures.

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

Clock gate checks
=================

Whether a clock gate opens on an idle cycle, how long a tile's clock runs after its ENABLE bit
falls, and which phase reaches a tile's clock pin in shift show at no port. The checks below
therefore look at the pins of the kit's gate cells (ICGx1_ASAP7_75t_R), which every gated register
bank of both levels stands behind. The sign-off command fails a bench that reaches inside the design
(its design check, item ``bench/inside``), so its runs of the benches bind nothing and print that
they make no gate checks. ``make gate-checks`` runs every run of both benches on the RTL in the
simulator with tb/ldpc_gate_bind.sv, which binds a monitor into each gate cell that records the
edges at its clock pin and its gated clock. It takes about 16 s, and CI runs it. The cells are
found by instance name, since the specification names the banks but not their instances.

At the tile, the clock pin of each bank's gate rises once with every ``clk`` edge, its gated clock
rises only with ``clk``, and it opens exactly at the edges that the gating table and the pipeline of
*SC-LDPC encoder specification*, section Tile, give. A beat counts when it is taken into the
running chain (or starts one) at an edge with ``rst_n`` high, and a later edge with ``rst_n`` low
cancels what it would still load. With ``scan_en`` high every gate opens. After shifting, the gates
are judged again from the next reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bank
     - its gate opens for edge e when
   * - input data
     - ``in_valid`` is sampled high at e
   * - rotated columns
     - a beat was taken at e - 1
   * - syndrome memory
     - a beat was taken at e - 2, or the last beat of a block at e - 4 and no start beat at e - 3,
       which would clear the block's fold
   * - closure
     - the last beat of a block was taken at e - 2
   * - parity
     - the last beat of a block was taken at e - 3
   * - output
     - the last beat of a block was taken at e - 4

At the top, every gate cell on the core clock rises only with ``clk`` whenever ``scan_en`` is low, in
function mode and in capture, at its clock pin and at its gated clock. A tile's clock pin, seen at
the clock pins of the tile's six gate cells, follows *SC-LDPC encoder specification*, section Top, in
function mode and in capture alike. Its gate is open while the synchronised
ENABLE bit is high, for the drain's 12 edges after the bit falls, and while the core reset is
asserted, and closed otherwise. The bit may change at any of a few edges after the write
(*Encoder interface*, section Feeding and ENABLE), so the bench requires:

- open from the edge after the last one at which a rising bit may still be low;
- open through the 12th edge after the first one at which a falling bit may be low, where the bit
  was surely high before;
- closed from the 13th edge after the last one at which a falling bit may still be high;
- open from the edge after ``rst_n`` falls until two edges after it rises, which the synchroniser
  takes.

In shift, each tile's clock pin is ``shift_clk[k mod 4]`` after every phase step, rise for rise. In
the shift run's capture after shifting every tile is enabled, so each tile's clock pin takes both
``clk`` pulses (*SC-LDPC encoder specification*, section Clocks and modes).

The specification does not say what the drain counter does across a core reset. The bench leaves
the 16 edges after a reset's release free unless the bit is surely high, and gives a fall near a
reset no drain. The edges of the synchroniser's window are free too.

``make gate-checks-fault`` (about 11 s, also in CI) applies each change in tests/cases/gate_faults
to a copy of the RTL and passes only if some run of that level's bench fails on every one. Seven
faults repeat sign-off survivors (next section). Two break the outputs' hold between edges. One
gives a tile's clock gate ``test_mode`` as its test enable, which leaves the gate open in capture.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - fault
     - first run that fails, and its message
   * - tile_fold_valid_stuck
     - workload: syndrome memory gate is open at edge 5, where the gating table has it closed
   * - tile_stage2_valid_stuck
     - workload: the same
   * - tile_output_between_edges
     - workload: out_valid or out_parity changed while clk was low
   * - top_drain_compare_stuck
     - reset_ahb: tile 0: an edge at its clock pin, where its gate must be closed
   * - top_drain_bit_inverted
     - reset_ahb: tile 0: an edge at its clock pin, where its gate must be closed
   * - top_drain_load_stuck
     - reset_ahb: tile 0: no edge at its clock pin, where its gate must be open
   * - top_parity_clock_inverted
     - workload: the parity gate cell of tile 0: its clock pin rose 1 times, last at 1.217 ns,
       against clk at 0.878 ns
   * - top_shift_phase_inverted
     - shift: tile 3: its clock pin is 1 after 0 rises in shift, where shift_clk3 is 0 after 0
   * - top_output_between_edges
     - workload: lm_valid or lm_parity changed while clk was low
   * - top_tile_gate_test_mode
     - capture: tile 0: an edge at its clock pin, where its gate must be closed

Surviving mutants
=================

The sign-off mutant check leaves eight survivors, the same before these checks (the runs behind
run 032) and after them (commit 7f2f665). None of them changes a port in a zero-delay simulation,
so the sign-off benches, which keep to the ports, cannot catch them. The gate checks fail on seven
of them, applied as the faults above. A mutant sits in one instance. Its fault changes the module,
so every tile, except the shift fault, which changes tile 3 alone. We changed neither the design nor
the draw.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - survivor
     - why no port shows it
     - caught by
   * - tile 93, ``u_closure.fold_valid_q`` stuck at 1
     - it only opens the syndrome memory's gate. On a cycle without a beat or a fold the coupled
       selects and the tree masks are zero, so the slots load their own value
     - the syndrome memory's gate rule (tile_fold_valid_stuck)
   * - tile 100, ``u_rotator_array.valid_q`` stuck at 1
     - the same
     - the same (tile_stage2_valid_stuck)
   * - top 4, tile 1's ``drain_q[0]`` stuck at 1 where the drain counter is compared with zero
     - the counter wraps and the gate stays open, closed one edge in 16, while the tile has no
       work
     - the tile clock pin's rule (top_drain_compare_stuck)
   * - top 8, tile 3's shift clock inverted at its mux
     - the RTL has no chains, so in shift the tile takes the same edges in the same order and
       ``scan_out`` stays constant
     - the shift phase of tile 3's clock pin (top_shift_phase_inverted)
   * - top 11, tile 1's parity gate on the inverted clock
     - the parity register loads half a cycle early from a closure register that is already
       stable, and the output register still loads at rising edges
     - the parity gate's clock pin rising with the falling edge of ``clk``
       (top_parity_clock_inverted)
   * - top 92, tile 7's ``drain_q[1]`` inverted
     - the counter never settles and the gate stays open two cycles in three
     - the tile clock pin's rule (top_drain_bit_inverted)
   * - top 105, tile 6's ``running_q`` set by reset
     - the top forwards a tile's beats only from a start, so no beat reaches a tile whose chain is
       not running
     - no check at the top can exist. The tile bench's reset run catches the same change at its
       level (``out_valid is 1 where 0 is expected``)
   * - top 110, tile 0's ``drain_next[0]`` stuck at 0 where the counter loads it
     - the drain ends after 7 edges, which still cover the 2 input stages, the tile's latency and
       the clearing of ``out_valid``
     - the tile clock pin's rule (top_drain_load_stuck)

The sign-off runs at commit 7f2f665 (``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants``, then ``--only gatesim``) pass design, bench, coverage, mutants
and gatesim at both levels. Their mutant lines are the same as before:

.. code-block:: text

   tile  all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   tile  control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   top   all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   top   control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Coverage stays at 100% of lines and branches (144 and 28 at the tile, 252 and 63 at the top), and
the gate-level runs pass on the synthesized and final netlists (18 of 18 at the tile, 22 of 22 at
the top).

With the capture run the top bench has 12 runs. Release 1.5's sign-off runs (run 056, commit 9c2630a)
gave the same coverage and mutant figures and the same six survivors at the top (4, 8, 11, 92, 105
and 110), and the gate-level runs passed 24 of 24 at the top.

Equivalence
===========

The equivalence checker proves the netlist of each level's last stage equal to the RTL (``make
LEVEL-equiv``), with ``scan_en`` held at 0 and the scan outputs taken off both designs. At the top the
tiles are compared at their pins. The tile's routed netlist is proved against the RTL in one step. The
top's routed netlist holds copies of the clock gates, made by the flow before the tree and by the tree
builder, which have no partner in the RTL, so it is proved in three steps: the placed netlist against the RTL, the netlist after the tree
against the placed one, and the routed netlist against the one after the tree. The last two steps pair
every register with its namesake and each gate copy with its original, and compare the scan paths too.
The step against the RTL leaves out the scan paths (``scan_out`` and tile 0's ``scan_in``, which the
top chains feed through their lockup latches) and, since the top has several clocks, glitches and
clock-domain crossings. The scan shift simulation covers the chains. Each proof is seen to fail on a
netlist with an inverter turned into a buffer, and at the top also on one with a gate copy's enable
tied high.

The spare cells of release 1.3 have no partner in the RTL. The tile is proved with them in, since
their outputs drive nothing that is compared. At the top the checker found no partner for the spare
flops and ended without an answer, so the proof against the RTL leaves the spare cells out of its
copy of the placed netlist and joins each spare flop's scan input to the net that its output fed. The
steps across the tree compare the spares register by register. Sign-off's own equiv, rtl and
structure checks took the spare cells with no entry.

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

Runs 041 and 046c repeated ``scan-shift`` and ``reset-four-state`` on the layouts of releases 1.0 and
1.1, with the same chain and path lengths, and both pass. In release 1.3 the spare flops lie in the
chains like any other flop. Run 051 passed ``scan-shift`` through 45,936 chain flops (92,480
``scan_out`` bits, 137,808 flop states) and ``reset-four-state``.

Spare cells and pin keepouts
============================

``make spare-cells-LEVEL`` reads a level's final DEF and checks every cluster: present, fixed and
with its full list, every logic input and the flop's D on the cluster's tie net, every logic output
open, the flop's clock, scan pins and output connected, and the largest distance from any standard
cell to the nearest spare of each kind against the level's bound. ``spare-cells-fault-LEVEL`` removes
cluster 0 from a copy of the DEF and passes only if the check fails on it.

``make lef-keepout`` reads both levels' abstracts and the technology LEF, and fails where an
obstruction of a layer lies within that layer's end-of-line keepout of a pin shape. It counts the
whole keepout box and ignores CORNERONLY, as sign-off reads M5. On release 1.1's and 1.2's tile
abstracts it finds 362 pin shapes of 291 pins, 290 of them covered by an obstruction (224 on M5, 66
on M6), and on release 1.3's top abstract 4,101 (4,051 on M4, 50 on M5); on release 1.3's tile and
release 1.4's top it finds none. ``lef-keepout-fault`` lays an obstruction over ``in_data[0]`` of the
tile and over the inner side of ``fr_data[0]`` of the top, and must see each fail, and ``make
handoff-check`` runs the check on both handed-off abstracts.

``make tile-hash`` compares the SHA-256 of the tile's final DEF, LEF and three Liberty views with
release 1.3's (``checks/tile_release_1_3.sha256``, written by ``make tile-hash-record`` from run 051's
build folder), and ``tile-hash-fault`` changes one value of a copy of the FF view and must see the
check name that file. Both run in ``make signoff``.

=================================  ======================================================
run 051                            result
=================================  ======================================================
``spare-cells-ldpc_tile``          PASS, 32 clusters, every cell within 13.21 um (14.5)
``spare-cells-ldpc_top``           PASS, 59 clusters, every cell within 23.01 um (27.0)
``lef-keepout``                    PASS, 726 signal pins, pin shapes M5 38, M6 1,414
=================================  ======================================================

In release 1.5 (run 056) ``lef-keepout`` passes on both abstracts: the tile's as above, the top's
with 5,768 signal pins and pin shapes M4 11,312, M5 192, M6 2 (M4 11,312 and M5 19 in release 1.4).

Flat timing
===========

``make flat-timing`` times the top's routed netlist with each tile bound to the tile's routed netlist,
both with their extracted parasitics, in each mode at SS and FF, and judges setup, hold and the skew
of ``clk`` over every register of both levels against 120 ps. It reads the top's hand-off constraints
of the mode, whose port budgets count from the top's own register nearest its mean arrival, as the
top's sign-off and its timing views do (*SC-LDPC encoder specification*, Clocks and modes). Exceptions
that name a tile pin under ``-from`` or ``-to`` are carried through the pin. ``flat-timing-fault``
cuts the shift bound into the tiles' inputs to 200 ps and shows the check failing on paths that end
inside a tile.

``make flat-timing-both-levels`` reads the top's constraints directly, so that the budgets count from
the register nearest the mean over both levels' registers, three quarters of them in the tiles. It
judges the same limits, and each release run runs it. In release 1.0 (run 041) it missed setup at SS
by 1.1 ps on the framer bits, because the tiles' registers lay 9 to 21 ps after the top's mean at SS
after extraction (run 037). In release 1.1 (run 046c) it passes in every mode, with setup at SS of
+8.0 ps and hold at FF of +4.9 ps.

Run 046c, with the hand-off constraints:

=================  ==================  ==================  ==================
mode, corner       setup               hold                skew
=================  ==================  ==================  ==================
func, SS           +15.3 ps            +15.9 ps            81.2 ps
func, FF           +162.0 ps           +4.9 ps             53.5 ps
capture, SS        +15.3 ps            +15.9 ps            81.2 ps
capture, FF        +172.5 ps           +4.9 ps             53.5 ps
shift, SS          +377.4 ps           +15.9 ps            not judged
shift, FF          +713.7 ps           +6.9 ps             not judged
=================  ==================  ==================  ==================

Timing exceptions
=================

The top's constraints cut some paths inside one clock. Each cut rests on a mode's constants and on
the wiring below, which ``make exception-premises`` checks on the routed netlists of both levels (CI
runs it, and ``exception-premises-fault`` shows it failing on a top netlist whose first clock gate
takes its test enable from ``test_mode``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - exception
     - modes
     - why no register samples the path
   * - no hold check into the tiles' ``rst_n`` and ``in_*``, through their ``out_*``, into the
       gates' enables and from the framer pins (each with a bound of two phase steps)
     - shift
     - ``scan_en`` is 1, and every scan flop of both levels takes its scan enable from the
       ``scan_en`` pin through buffers alone, so it loads its scan input. Every tile register is
       such a flop or a lockup latch, and every clock gate of both levels takes its test enable from
       the ``scan_en`` pin through buffers alone, so each gate is open whatever its enable.
   * - false path to the tiles' ``scan_in``
     - func, capture
     - ``scan_en`` is 0, and a tile's scan inputs reach scan inputs of its flops alone, which a flop
       loads only with ``scan_en`` high.
   * - false path through the tiles' ``scan_out``
     - func, capture
     - a tile's scan outputs reach the next tile's scan inputs (as above) and the eight retiming
       flops, which drive the ``scan_out`` pins alone. The interface defines ``scan_out`` only while
       shifting.

Code table
==========

The package that the RTL reads and the tile's test vectors are written by the generator and the
model (*SC-LDPC encoder specification*, Code table). ``make model-check`` writes them again in a
folder of its own and fails where a committed file differs. It also runs the generator's check and the
model's own chain, and holds every chain of the tile vectors to the model's parity-check matrix.
``model-check-fault`` puts the parity that release 1.1's table gives into one block of a copy of the
vectors (block 1 of chain 1) and passes only if the check fails on that chain alone.

The amendment check holds column 13 of the package to its typed-in circulants. As (offset, row,
shift) they are (0, 4, 47), (0, 0, 13), (1, 1, 42) and (2, 1, 34), where release 1.1 had 45 in
circulant 1. The check then sends each of the column's 64 bits alone in a one-block chain through the
model and through a tile netlist in the simulator. Every block's parity must be the one that the
typed-in column gives: bit 0 alone sets bit 51 of row 0 and bit 17 of row 4 of its own block. Before
it runs, the check confirms that each input tells the typed-in column apart from release 1.1's and
from the two faulty tables below.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - target
     - what it runs on
     - passes only if the check
   * - ``amendment-check-model`` (CI)
     - the package and the model
     -
   * - ``amendment-check`` (``make signoff``)
     - the package, the model and the final tile netlist (``AMENDMENT_NETLIST`` names another)
     -
   * - ``amendment-check-fault-circulant0``
     - a copy of the generator with 13 fixed in circulant 0 (45 then returns to circulant 1), its
       package, and the tile synthesized from it
     - fails on all three, naming that table
   * - ``amendment-check-fault-reversed``
     - as above with 51 in circulant 1
     - fails on all three, naming that table
   * - ``amendment-check-fault-bit``
     - the final tile netlist with ``in_data[84]`` (bit 20 of column 13) tied low
     - fails on the netlist alone, at bit 20

Results at this release's commit:

============================================  =============================================================
run                                           result
============================================  =============================================================
``model-check``, ``model-check-fault``        the generated files are current, the vectors hold, the fault
                                              is found at block 1 of chain 1
``amendment-check-model``                     PASS, 64 of 64 bits on the model
``amendment-check``, synthesized tile         PASS, 64 of 64 bits on the netlist
``amendment-check``, trial routed tile        PASS, 64 of 64 bits on the netlist
``amendment-check``, release 1.2's tile       PASS (the ECO'd netlist of release 1.2)
``amendment-check``, release 1.1's tile       FAIL, 0 of 64 bits, "the parity is that of release 1.1's 45
                                              in circulant 1"
``amendment-check-fault``                     each of the three faults found
============================================  =============================================================

The routed tile of these runs is a trial layout. The committed flow stopped at global route on this
table, with one gcell edge over its adjusted capacity by one track, so the final tile netlist of this
commit has not been checked.

Release equivalence
===================

A release that changes the tile's function is compared with the releases before it on the tile's
synthesized netlist (``make ldpc_tile-equiv-release RELEASE_NETLIST=PATH``). The checker pairs every
register with its namesake, holds ``scan_en`` at 0 and takes ``scan_out`` off both netlists. The
earlier release's eight lockup latches then drive nothing that is compared and stay unpaired.

The synthesized netlist is taken because it holds no scan chains, clock tree or spare cells. Each
layout stitches its chains in the order of its own placement, so the lockup latches of two routed tiles
take different flops and differ in the proof although the function is the same (seen on a trial routed
tile against release 1.2). The spare cells of a later layout would have no partner in an earlier
release either. The routed tile of this release is tied to the same RTL by ``ldpc_tile-equiv``.
``ldpc_tile-equiv-release-fault RELEASE_FAULT_NETLIST=PATH`` passes only if the checker finds the two
netlists different, and is run against release 1.1, whose table differs in one circulant.

The recorded runs compared the synthesized tile of commit 6295398, which release 1.3's run 051
synthesized byte for byte alike, with both earlier tiles as run 049 rebuilt them at commit c09a4b8
from an empty build folder:

.. code-block:: text

   make ldpc_tile-equiv-release RELEASE_NETLIST=<run 049>/ldpc_tile_eco/6_final.v
   make ldpc_tile-equiv-release-fault RELEASE_FAULT_NETLIST=<run 049>/ldpc_tile/6_final.v

==============================  =====================================================================
run                             result
==============================  =====================================================================
against release 1.2's tile      EQUIVALENT (exit 0, 2.2 s)
(after its ECO)
against release 1.1's tile      NOT-EQUIVALENT (exit 1, 1.8 s): the designs differ at
(fault target)                  ``u_rotator_array.rotated_q[320]``, bit 0 of lane 1's rotator 1
==============================  =====================================================================

Run 049's netlists are the same files as run 048's (equal SHA-256), and so are its final DEFs of
release 1.1's tile and top and of the ECO'd tile.
