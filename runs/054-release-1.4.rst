054: Release 1.4 from a clean clone with an empty build folder
==============================================================

Run 054 cloned commit 924ed86 beside the locked folder and ran, with an empty build folder, a fresh
HOME and 8 threads:

.. code-block:: text

   make -j2 ldpc_tile-views ldpc_tile-gds ldpc_top-gds build/ldpc_tile/6_final.v build/ldpc_top/6_final.v
   make tile-hash tile-hash-fault
   make handoff handoff-check HANDOFF_RUN=054
   make -k -j2 signoff SIGNOFF_ARGS=--record
   make power
   make -k flat-timing-both-levels
   make ldpc_top-hold-classes
   signoff run signoff/ldpc_tile.toml --release --out build/release/ldpc_tile
   signoff run signoff/ldpc_top.toml --release --out build/release/ldpc_top

CI (``.ci/run`` with an empty HOME) ran on another clean clone of the same commit first and passed in
26 minutes; ``make signoff`` waited for it. ``make power`` started once the tile's sign-off had ended,
beside the top's, and the script that ran the steps in turn was stopped after it had started ``make
signoff``, whose make went on; the later steps were started by hand in the order above.

Verdicts
--------

.. code-block:: text

   TILE HASH PASS: final DEF and views equal release 1.3's
   SIGNOFF PASS ldpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CLOCK SKEW PASS ldpc_tile func SS / TT / FF (36.2 ps at SS, limit 60 ps)
   FLAT TIMING PASS func SS, func FF, shift SS, shift FF, capture SS, capture FF
   SCAN SHIFT PASS (top): 92480 scan_out bits, 137808 probed flop states, 45936 flops through capture (32894 clocked)
   RESET X PASS: lm_valid known in 401 clk cycles, hreadyout and hresp in 203 hclk cycles, scan_out in 64 shift cycles
   LEF KEEPOUT PASS build/handoff/ldpc_top/ldpc_top.lef: 5768 signal pins, pin shapes M4 11312, M5 19
   POWER BUDGET PASS: worst 2.700% of 3.0% at 1.25 times the power
   SIGNOFF PASS ldpc_tile (release): 28 passed
   SIGNOFF PASS ldpc_top (release): 30 passed; the record check compared 20 figures

Every hand-off check passed, and so did every own script of ``make signoff`` with its bad input:
the spare cells of both levels, the amendment check on the final tile netlist, the gate checks, the
exception wiring, the SLVT share and the pin keepouts of both abstracts.

The tile
--------

The tile's final DEF, its LEF and its three Liberty views, built again from RTL, are equal by SHA-256
to run 051's (``make tile-hash``), and its sign-off figures are release 1.3's.

The top's hold delay cells
--------------------------

==========================================  ============  ============  ============  ============
delay cells                                 1.2 (049)     1.3 (051)     1.4, routes   1.4, final
==========================================  ============  ============  ============  ============
framer bits into input stage 1              5,947         15,363        5,827         5,833
tile parity into output stage 1             1,443         3,713         1,119         1,129
input stage 1 into input stage 2            270           166           50            79
elsewhere                                   888           847           471           544
all                                         8,548         20,089        7,467         7,585
==========================================  ============  ============  ============  ============

Before the repair the framer bits were short by -40.4 ps at the median (-52.1 in release 1.3) and
the tile parity bits by -4.6 ps on 1,073 ends (-13.6 on 1,963). The budgets' reference again landed
2.6 ps before the routed mean at FF, but the framer registers now sit 10 ps ahead of it at the median
(2.6 ps in release 1.3), and the cell area within 5 um of the framer ends fell from 0.637 to 0.515 um2
per um2 with the room beside them. The first pass put in 7,467 cells and was not taken back.

Results
-------

================================================  =====================  =====================
figure                                            tile                   top
================================================  =====================  =====================
setup at SS, every mode (sign-off)                +29.6 ps               +18.6 ps
hold at FF, every mode (sign-off)                 +10.0 ps               +7.0 ps
flat timing, top's register: setup SS, hold FF                           +18.4, +5.6 ps
flat timing, both levels' registers                                      +3.7, +5.6 ps
skew across the hierarchy, SS, FF                                        101.0, 67.7 ps
``clk`` at the top's registers, SS, FF                                   402.6, 256.1 ps
placed cells, spare cells apart                   28,834 + 448           46,504 + 531
cell area (sign-off)                              4,502.0 um2            7,661.5 um2
power, functional (tiles included at the top)     29.15 mW               279.77 mW
own power, functional (spare cells in it)                                46.61 mW (0.11)
static drop at 1 x, functional (VDD, VSS)         0.425%, 0.375%         1.218%, 1.140%
static drop at 1 x, shift (VDD)                   0.116%                 0.424%
================================================  =====================  =====================

The top's worst functional drop now lies in tile 6 (8.53 mV), no longer on a clock buffer of the
top. Against release 1.3 the top's functional power fell by 1.2 mW, but its own power stays over
the aim of 45.2 mW (*SC-LDPC encoder*, Status).

.. image:: ../doc/images/ldpc_top_routed.png
   :width: 180

Not done: the top on release 1.2's tile (run 053) was not signed off. Electromigration is not checked.
