=================
Encoder interface
=================

A tile takes one codeword stream as beats of six 64-bit information columns and returns the five
parity columns of every block. The top feeds eight tiles from the framer pins, returns their parity
on the line-mapper pins, and holds an AHB-Lite register slave with per-tile enables and block
counters. The code, the reference model and the pipelines behind these ports are described in
*SC-LDPC encoder specification*.

Every register loads on a rising edge. Edge n is the n-th rising clk edge of an example, and cycle
n is the time between edges n and n+1. Where two requests meet and either outcome is allowed, this
document says that the order is free, and a testbench must accept both outcomes.


Tile ``ldpc_tile``
==================

The tile has no parameters. P comes from ``ldpc_code_pkg::LANES`` (6).

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 677.9 ps. In shift it is the tile's shift phase (2.5 ns), driven by the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, sampled on ``clk``
   * - ``in_valid``
     - in
     - 1
     - a beat is presented
   * - ``in_start``
     - in
     - 1
     - with ``in_valid``, the beat is group 0 of block 0 of a new chain
   * - ``in_data``
     - in
     - 384
     - lane p at bits p*64 +: 64 is information column k*P + p of the block (k is the group index)
   * - ``out_valid``
     - out
     - 1
     - high for exactly one cycle for each finished block
   * - ``out_parity``
     - out
     - 320
     - parity column i at bits i*64 +: 64, defined only while ``out_valid`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Beats and chains
----------------

- A beat is accepted at a rising edge of ``clk`` with ``in_valid`` high. ``in_start`` and
  ``in_data`` are ignored while ``in_valid`` is low.
- A beat with ``in_start`` high is group 0 of block 0 of a new chain. Beats with ``in_start`` low
  carry groups 1, 2, 3, 4, 0, 1, ... of the running chain, one group a beat.
- A cycle with ``in_valid`` low is a gap. It moves nothing but the pipeline.
- Beats before the first start after reset are dropped.
- The parity of each block is that of ``encode_chain`` in the reference model over the blocks of
  its chain, packed by ``packed_parity``.

Timing
------

When edge E samples the last beat of a block, ``out_valid`` is high in the cycle after edge E+4,
5 edges counting E, whatever the gaps before or after. The example has a three-cycle gap.

=========  =========================================  =================================
edge       beat sampled                               ``out_valid`` in the next cycle
=========  =========================================  =================================
1          block 0, k = 0, ``in_start`` high          0
2 to 4     block 0, k = 1 to 3                        0
5          block 0, k = 4, its last beat              0
6 to 8     block 1, k = 0 to 2                        0
9          block 1, k = 3                             1, parity of block 0
10         block 1, k = 4, its last beat              0
11 to 13   gap                                        0
14         block 2, k = 0                             1, parity of block 1
=========  =========================================  =================================

Two ``out_valid`` pulses are therefore at least 5 cycles apart.

Start on any beat
-----------------

Let S be the edge that samples a beat with ``in_valid`` and ``in_start`` high.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - chain at S
     - outcome
   * - none (after reset)
     - the chain starts at S
   * - at a block boundary (group 0 would be next)
     - every finished block of the old chain leaves at its usual time. The new chain is encoded
       from empty slots, so none of the old chain's coupled terms reach it, however soon S follows
       the old chain's last beat
   * - inside a block (group 1 to 4 would be next)
     - the partial block is abandoned and never leaves. Finished blocks leave at their usual time,
       and the new chain is encoded from empty slots

In short, a block leaves exactly once, at latency 5, when all five of its beats are accepted within
its chain (from the chain's start beat on, before the next start) and no reset comes before it
leaves. No other ``out_valid`` occurs.

Reset
-----

A beat sampled at an edge with ``rst_n`` low is dropped. The first such edge clears ``out_valid``
and every block in flight, and none of them leaves. From the next edge with ``rst_n`` high the tile
waits for a start. One edge with ``rst_n`` low is enough, and the top gives its tiles more.


Top ``ldpc_top``
================

The top has no parameters.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 8 12 40

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 1.475 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - clk
     - core reset, active low, asserted asynchronously, released through a 2-flop synchroniser
   * - ``fr_valid``
     - in
     - 8
     - west
     - clk
     - beat valid, bit k for tile k
   * - ``fr_start``
     - in
     - 8
     - west
     - clk
     - start, bit k for tile k
   * - ``fr_data``
     - in
     - 3072
     - west
     - clk
     - tile k at bits k*384 +: 384, in the tile's ``in_data`` format
   * - ``lm_valid``
     - out
     - 8
     - east
     - clk
     - parity valid, bit k for tile k
   * - ``lm_parity``
     - out
     - 2560
     - east
     - clk
     - tile k at bits k*320 +: 320, in the tile's ``out_parity`` format, defined only while
       ``lm_valid[k]`` is high
   * - ``hclk``
     - in
     - 1
     - south
     -
     - AHB clock, 750 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - south
     - hclk
     - AHB reset, active low, used directly by the slave's synchronous reset. It may fall
       asynchronously, as AHB-Lite allows, and rises synchronously to ``hclk``. An edge that meets the
       fall inside its setup window may not see it, so the 4 edges are counted from the first that
       surely does.
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - south
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - south
     - hclk
     - AHB-Lite slave outputs. ``hreadyout`` is always 1 and ``hresp`` always 0 (OKAY)
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - test mode
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - south
     - shift_clk0
     - scan path inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - shift_clk3
     - scan path outputs
   * - ``shift_clk0`` to ``shift_clk3``
     - in
     - 1 each
     - south
     -
     - shift clock phases, 400 MHz, rising at 0, 625, 1,250 and 1,875 ps of each 2.5 ns cycle

Datapath timing
---------------

A beat sampled on ``fr_*`` at edge E passes two input stages, the tile and two output stages.

======  =============================================================
edge    register
======  =============================================================
E       input stage 1
E+1     input stage 2
E+2     tile input register (tile edge E1)
E+6     tile output register, tile ``out_valid`` high after it
E+7     output stage 1
E+8     output stage 2, ``lm_valid`` high in the cycle after it
======  =============================================================

``lm_valid[k]`` is therefore high in the cycle after E+8, 9 edges counting the edge that samples the
block's last beat. Each tile follows the tile's rules above, with ``fr_*`` bit k in place of the
tile's inputs, and with the feeding rule below.

Feeding and ENABLE
------------------

- Tile k is fed from the first beat with ``fr_valid[k]`` and ``fr_start[k]`` high that is sampled
  after its synchronised ENABLE bit is seen high. Other beats for tile k are dropped.
- When the synchronised bit falls, forwarding stops at once. The partial block is cut and never
  leaves. Blocks whose last beat was forwarded leave normally, within the 12-cycle drain before the
  tile's clock gate closes. A later enable needs a new start.
- ENABLE crosses into clk through a 2-flop synchroniser. Let H be the hclk edge that ends the data
  phase of a write to ENABLE. Beats sampled at the first four clk edges after H follow the old or
  the new value, and the order is free. Each bit takes its new value at one of those edges and keeps
  it. From the fifth clk edge the new value applies.

Registers
---------

32-bit words, zero wait states, OKAY always.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 14 44

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x0001_0806
     - [7:0] LANES (6), [15:8] tiles (8), [31:16] version (1)
   * - 0x004
     - ENABLE
     - RW
     - 0
     - bit k enables tile k. Bits 31:8 read 0 and ignore writes
   * - 0x008
     - SNAPSHOT
     - W, R
     - 0
     - write: bit 0 = 1 requests a snapshot, bit 0 = 0 does nothing. Read: bit 0 busy, bit 1 done,
       bits 31:2 read 0
   * - 0x010 + 4k, k = 0 to 7
     - BLOCKS0 to BLOCKS7
     - RO
     - 0
     - blocks output by tile k (32 bits, wraps), as of the last completed snapshot

- A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high at an hclk edge (the
  address phase). IDLE and BUSY transfers do nothing.
- ``hsize`` and ``haddr[1:0]`` are ignored, and every access is a word access.
- A write takes effect at the hclk edge that ends its data phase, with ``hwdata`` of that phase.
- A read returns, in its data phase, the register contents during that phase. A read right after a
  write to the same register therefore returns the written value.
- Reads of unmapped offsets (0x00C, 0x030 to 0xFFC) return 0. Writes to them and to ID and BLOCKS
  are ignored. Every transfer ends with OKAY and no wait state.
- The version field of ID counts the register map, not the code table. Releases 1.2 and 1.3 carry
  an amended circulant of the code table and read the same ID as release 1.1, so software cannot
  tell the codes apart from it. The release notes give each release's code table.

Snapshot and block counters
---------------------------

Each tile has a 32-bit counter in the clk domain that adds one for each ``lm_valid[k]`` pulse and
wraps. Core reset clears it.

- A write of 1 to SNAPSHOT bit 0 sets ``pending`` and clears done, unless busy is 1.
- The hclk side raises req once ``pending`` is set and its synchronised ack is low. Busy is
  ``pending | req``.
- The clk side, out of reset and seeing req high and ack low, loads the eight shadow registers from
  the eight counters at one clk edge and raises ack. The shadows never load while the core is in
  reset.
- The hclk side, seeing req and ack high, loads the eight BLOCKS copies from the shadows at one hclk
  edge, drops req and sets done, and busy reads 0 from then on. The clk side drops ack once it sees
  req low.

After done reads 1, BLOCKSk holds the count of ``lm_valid[k]`` pulses since the last core reset,
taken at one clk edge between the write's data phase and the edge that set done. It is at least
the count before the write and at most the count before done was read as 1. All eight counts are
taken at the same clk edge. With the core out of reset from the write on, done is set at most 10
hclk edges after the edge that ends the write's data phase.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ENABLE bit falls in mid-block
     - the partial block is cut and never leaves. Finished blocks leave once each and are counted.
       The tile is fed again from the first start after the bit is seen high again
   * - ENABLE written in the cycle a block's last beat is sampled
     - the block leaves once or not at all, and the order is free (see Feeding and ENABLE). It
       never leaves twice, and its counter counts only what leaves
   * - ENABLE bit high for less than four clk edges (two writes in a row)
     - the tile may or may not see it, and the order is free. If it sees the fall, a new start is
       needed
   * - ``fr_start`` on any beat
     - as for the tile (Start on any beat)
   * - ``fr_start[k]`` while tile k is disabled
     - dropped
   * - SNAPSHOT written while busy, including the hclk edge that sets done
     - no effect. The snapshot in progress completes, with counts taken before that write
   * - SNAPSHOT written while the core is in reset
     - busy stays 1 until the core is out of reset and the handshake completes. The counts are
       taken after the reset
   * - SNAPSHOT written while ``hresetn`` is low
     - ignored
   * - SNAPSHOT written right after ``hresetn`` or right after done
     - req waits until the synchronised ack is low, so the counts are taken after the request and
       never come from an earlier handshake
   * - BLOCKS read while busy
     - returns the last completed snapshot or the new one, and the order is free. Software polls
       done before reading
   * - ``lm_valid[k]`` in the cycle the shadows load
     - counted in this snapshot or the next, within the bounds above
   * - ``lm_valid[k]`` pulse and the first edge of a core reset
     - the reset wins and the counter reads 0
   * - access to an unmapped offset
     - read 0, write ignored, OKAY, no wait state
   * - access in the first cycle after ``hresetn`` rises
     - taken normally. A write to ENABLE or SNAPSHOT takes effect at its data phase, and reads
       return the reset values
   * - access while ``hresetn`` is low
     - not taken. Its data phase returns 0 and writes nothing
   * - access during a core reset
     - taken normally


Resets
======

Core reset alone
----------------

``rst_n`` low with ``hresetn`` high:

- From the first clk edge that sees the reset, ``lm_valid`` is 0, no beat is taken, and every tile's
  chain ends. Partial blocks and blocks in flight are lost without ``lm_valid``.
- The block counters and ack are cleared. The shadow registers keep their contents.
- The hclk side carries on. ENABLE keeps its value, BLOCKS keeps the last completed snapshot, and
  AHB transfers complete normally.
- The synchroniser holds the core in reset for two or three clk edges after ``rst_n`` rises. The
  tiles leave reset at one clk edge among the first six after ``rst_n`` rises. Beats sampled before
  it are dropped, and from it on each enabled tile is fed from its next start.

AHB reset alone
---------------

``hresetn`` low with ``rst_n`` high:

- The first hclk edge with ``hresetn`` low clears ENABLE, ``pending``, req, done and the BLOCKS
  copies.
- ENABLE's fall reaches every tile as in Feeding and ENABLE. Blocks already forwarded leave and are
  counted, the counters keep counting, and the clock gates close after the drain.
- A snapshot in progress is abandoned. The clk side drops ack once it sees req low.
- The first address phase after ``hresetn`` rises is taken.

Both resets together do both of the above, and the order of their release is free.

Minimum lengths
---------------

``hresetn`` must be low at 4 or more rising hclk edges, with ``clk`` running. Every hclk register
has a synchronous reset from it, so one edge clears the slave, but the snapshot handshake needs the
rest. A request that the reset drops can still be acknowledged: the clk side sees req fall only
after its two-flop synchroniser, so ack may rise up to two clk edges after the reset edge and falls
one edge after that. The hclk side's ack synchroniser has no reset and keeps following ack, and a
new req rises only once it reads ack low. That reading is true once the late ack has risen, fallen
and passed the synchroniser:

- req's fall seen on clk and ack's rise and fall: 3 clk edges, 2.03 ns
- ack's fall through the hclk synchroniser: 2 hclk edges, 2.67 ns

The 4.70 ns fit in 4 hclk cycles (5.33 ns). With a shorter reset a new request could take the late
ack as its own and load counts taken before it was written. The top bench holds ``hresetn`` for
exactly 4 hclk cycles.

``rst_n`` must be low at 8 or more rising clk edges, with ``clk`` running. First, what it must
clear:

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - step
     - clk edges
   * - ``rst_n`` may fall within an edge's setup window, and that edge is lost
     - 1
   * - the synchroniser asserts at once, and the next edge resets the top's control flops and loads
       the per-tile reset registers
     - 1
   * - the gate's latch takes the open enable in the low phase, and the tile's first gated edge
       clears its control and ``out_valid``
     - 1
   * - output stages 1 and 2 are reset directly and then take the tile's cleared ``out_valid``
     - 0

That is 3 edges. The snapshot handshake needs more. If the reset comes just after ack rose, the
shadows must not reload while the hclk side copies them. The hclk side copies at most 4 hclk periods
(5,333 ps) after ack rises: up to one period to the first sampling edge, one for metastability, one
for the second synchroniser flop and one for the copy. The clk side can reload at the first edge
after the core leaves reset. In test mode, where the pin bypasses the synchroniser, that is N + 1
edges after ack rose for a reset low at N edges, so

.. code-block:: text

   (N + 1) x 677.9 ps > 5,333 ps   gives   N >= 7

and one more edge covers a fall of ``rst_n`` inside a setup window, so N = 8. In function mode the
synchroniser adds two edges, and 8 edges leave at least two cycles of margin. The testbenches use
exactly 8.


Test mode and scan
==================

=========  ===========  =========  =========================================================
mode       test_mode    scan_en    clocks
=========  ===========  =========  =========================================================
func       0            0          ``clk``, ``hclk``. Shift clocks low
shift      1            1          ``shift_clk0`` to ``shift_clk3``. ``clk`` and ``hclk`` low
capture    1            0          one launch and one capture pulse on ``clk`` and ``hclk``
=========  ===========  =========  =========================================================

In test mode the core reset follows ``rst_n`` directly. Every clock gate is open in shift and follows
its enable in capture, so with ``clk`` and ``hclk`` running in capture the block works as in function
mode.

Shift protocol
--------------

- The tester supplies ``clk`` and ``hclk`` in test mode and holds them low during shift.
- ``scan_en`` and ``test_mode`` change only while every clock (``clk``, ``hclk``, ``shift_clk0`` to
  ``shift_clk3``) is low.
- Each shift cycle starts with phase 0, after a capture and from idle, and pulses the phases in
  order 0, 1, 2, 3.
- A capture is one launch and one capture pulse on ``clk`` (and ``hclk``), at the functional period,
  with the shift clocks low.
- ``scan_in[i]`` is sampled at the rising edge of ``shift_clk0``. It may change from that edge on
  and must be stable 1,250 ps before the next one.
- ``scan_out[i]`` changes after the rising edge of ``shift_clk3`` and is stable from 1,250 ps before
  the next one.
- Both resets are applied before the design returns to function, since a scan load leaves arbitrary
  state.

Scan path i runs ``scan_in[i]``, top chain i, chain i of tiles 0, 4, 1, 5, 2, 6, 3 and 7, and a
retiming flop, to ``scan_out[i]``. Every chain ends in a lockup latch. The chains invert at every
scan flop, and their order and polarity come from the stitched netlist.
