056: Release 1.5 from a clean clone with an empty build folder
==============================================================

Release 1.5 gives every clock gate of the top ``scan_en`` as its test enable (run 055, design review
finding E1). Run 056 cloned main beside the locked folder twice and ran, each time with an empty
build folder, a fresh HOME and 8 threads:

.. code-block:: text

   make -j2 ldpc_tile-views ldpc_tile-gds ldpc_top-gds build/ldpc_tile/6_final.v build/ldpc_top/6_final.v
   make tile-hash tile-hash-fault
   make handoff handoff-check HANDOFF_RUN=056
   make -k -j2 signoff SIGNOFF_ARGS=--record
   make power
   make -k flat-timing-both-levels
   make ldpc_top-hold-classes
   signoff run signoff/ldpc_tile.toml --release --out build/release/ldpc_tile
   signoff run signoff/ldpc_top.toml --release --out build/release/ldpc_top

First attempt, commit ec50187
-----------------------------

CI (``.ci/run`` with an empty HOME) passed on a clean clone of ec50187 in under an hour, beside the
release's flows and sign-off. The tile's hash, the hand-off checks and the tile's sign-off passed.
The top's sign-off failed one check:

.. code-block:: text

   FAIL  clocks       22 of 24 items passed
           fail port_skew/func/SS/clk: 0.039317 ns (at most 0.033895), slice[7].u_input_stage1.start_q$_DFF_P_/CLK at 0.4423, mean 0.4029; 2 of 5670 port registers over
   SIGNOFF FAIL ldpc_top (not signed off): 28 passed; failed: clocks

Sign-off holds every register on a port path within 5% of the period of their mean arrival. The tree
stage gives each start and valid register the clock buffers that leave it most setup once its hold
is padded (run 053); slice 7's two took two BUFx4 each and lay 39.3 ps after the mean. Commit 9c2630a
skips any chain that puts such a register more than 25 ps after the mean at SS or FF at the tree,
which leaves 9 ps for the routes. Slice 7's registers then take one BUFx4 each, and the latest
register on a port path lies 24.2 ps after the mean at SS by the flow's own reading of the final
layout (45.9 ps for the first attempt's, where sign-off read 39.3, so the flow's reading is the
stricter).

Second attempt, commit 9c2630a: verdicts
----------------------------------------

CI passed on another clean clone of 9c2630a, beside the release's last steps. ``make power`` was
started by hand beside the top's sign-off once the tile's had ended; the step
script's own ``make power`` then stopped on the folder that the first was using, and the hand-started
one ran to its end. Every other step ran in the order above.

.. code-block:: text

   TILE HASH PASS: final DEF and views equal release 1.3's
   SIGNOFF PASS ldpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CLOCK SKEW PASS ldpc_tile func SS / TT / FF
   FLAT TIMING PASS func SS, func FF, shift SS, shift FF, capture SS, capture FF
   SCAN SHIFT PASS (top): 92480 scan_out bits, 137808 probed flop states, 45936 flops through capture (15491 clocked) all as expected
   RESET X PASS: lm_valid known in 401 clk cycles, hreadyout and hresp in 203 hclk cycles, scan_out in 64 shift cycles
   exception premises: PASS, 708 top and 6 tile clock gates and 12264 top and 4209 tile scan flops on scan_en
   GATE CHECKS PASS ldpc_top: 12 runs
   LEF KEEPOUT PASS build/handoff/ldpc_top/ldpc_top.lef: 5768 signal pins, pin shapes M4 11312, M5 192, M6 2
   POWER BUDGET PASS: worst 2.702% of 3.0% at 1.25 times the power
   SIGNOFF PASS ldpc_tile (release): 28 passed; the record check compared 18 figures
   SIGNOFF PASS ldpc_top (release): 30 passed; the record check compared 20 figures

Every hand-off check passed, and so did every own script of ``make signoff`` with its bad input. In
the scan shift simulation 15,491 of the 45,936 flops took the capture pulse, against 32,894 in
release 1.4: the gates now follow their enables in capture, and the random scan state closes many.

Results
-------

================================================  =====================  =====================
figure                                            tile                   top
================================================  =====================  =====================
setup at SS, every mode (sign-off)                +29.6 ps               +14.4 ps
hold at FF, every mode (sign-off)                 +10.0 ps               +6.7 ps
flat timing, top's register: setup SS, hold FF                           +15.3, +5.3 ps
flat timing, both levels' registers                                      +4.4, +5.3 ps
skew across the hierarchy, SS, FF                                        83.5, 67.1 ps
``clk`` at the top's registers, SS, FF                                   401.9, 255.9 ps
registers on port paths, worst from their mean                           27.7 ps (bound 33.9)
placed cells, spare cells apart                   28,834 + 448           46,988 + 531
hold delay cells                                                         8,173 (7,829 at global
                                                                         route)
clock gate cells                                  6                      708
cell area (sign-off)                              4,502.0 um2            7,794.8 um2
power, functional (tiles included at the top)     29.15 mW               280.75 mW
own power, functional (spare cells in it)                                47.59 mW (0.11)
static drop at 1 x, functional (VDD, VSS)         0.425%, 0.375%         1.219%, 1.147%
static drop at 1 x, shift (VDD)                   0.116%                 0.425%
================================================  =====================  =====================

The top's own power
-------------------

Against release 1.4 the top's own functional power rose by 0.93 mW, by the sign-off power run's
instance table (first attempt's layout against release 1.4's, same workload): the clock gate cells
+0.45 mW (708 cells against 446), the hold delay cells +0.30 mW (8,205 against 7,644 in that table,
spares included), the tree buffers +0.25 mW; the registers and the other buffers moved by under 0.1
mW each. One attempt took the gate copies from the builder: copies of at most 24 registers from
every gate with more than 32, and the builder's own copies off. Its tree had 680 buffers and the top's
registers at a mean of 527.6 ps at SS, and the first hold pass at global route was taken back (10,739
cells), so the layout was not finished and the attempt not taken.

The hold delay cells
--------------------

================================================  ============  ============
delay cells, final layout                         1.4 (054)     1.5 (056)
================================================  ============  ============
framer bits into input stage 1                    5,833         6,176
tile parity into output stage 1                   1,129         1,187
input stage 1 into input stage 2                  79            63
elsewhere                                         544           747
all                                               7,585         8,173
================================================  ============  ============

The framer registers now sit 7.5 ps after the port budgets' reference register at FF at the median
(10 ps ahead of it in release 1.4), so each framer bit needs a few ps more. The first pass at global
route completed. The count is over release 1.4's aim of 8,000 by 173.

.. image:: ../doc/images/ldpc_top_routed.png
   :width: 180

Not done: electromigration is not checked.
