041: Release 1.0, make signoff from a clean clone
=================================================

Run 041 cloned the repository at commit a3ec58d into an empty folder and ran, with an empty build
folder and a fresh HOME:

.. code-block:: text

   make -k -j2 signoff SIGNOFF_ARGS=--record
   make handoff handoff-check HANDOFF_RUN=041
   make -k flat-timing-both-levels
   signoff run signoff/ldpc_tile.toml --release --out build/release/ldpc_tile
   signoff run signoff/ldpc_top.toml --release --out build/release/ldpc_top

``make signoff`` rebuilt both levels from RTL to GDS, the top's ECO stage included, and its layouts
equal those of run 037d bit for bit (the DEF hashes of both levels' final stages match). It ended with
exit 0 after 42.5 minutes, while a CI run shared the machine. The ``--record`` option wrote the main
figures of both levels into runs/signoff.csv, which the next commit holds. The hand-off check first
stopped on an input port that nothing reads (``haddr[0]``) in the annotation report, which its
parser did not take; commit 591f681 taught it that line, and the hand-off targets were run again on
the same build.

Stage times
-----------

==================  ==========  ==========
stage               tile (s)    top (s)
==================  ==========  ==========
synthesis           2.2         2.0
floorplan           0.9         3.7
scan swap           0.3         0.4
global place        4.1         19.3
scan stitch         0.5         0.8
place               3.3         11.0
clock tree          9.4         57.6
global route        6.7         26.5
route               5.9         38.2
ECO                             35.8
final               12.5        34.0
==================  ==========  ==========

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ldpc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   CLOCK SKEW PASS ldpc_tile func SS / TT / FF (39.6, 29.4, 24.1 ps)
   FLAT TIMING PASS func SS, func FF, shift SS, shift FF, capture SS, capture FF
   SCAN SHIFT PASS (top): 91859 scan_out bits, 136863 probed flop states, 45621 flops through capture
   RESET X PASS: lm_valid known in 401 clk cycles, hreadyout and hresp in 203 hclk cycles
   GATE CHECKS PASS ldpc_tile: 9 runs / ldpc_top: 11 runs
   HANDOFF LIBERTY PASS ldpc_top_SS.lib / TT / FF, largest difference 1.05 ps
   HANDOFF LEF, GDS, NETLIST, SPEF and SDC PASS on both levels
   release tile: SIGNOFF PASS ldpc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   release top: SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the clone, which has no locked folder beside it; in the
repository's own checkout the lock check passes (CI runs it). The record check was not compared in
the ``--record`` runs, and passed in both release runs (18 of 18 items at the tile, 20 of 20 at the top), which compared
against the file that run 041 had written. The top's release run took 29 minutes.

Figures
-------

===============================  ==================  ==================
figure                           tile                top
===============================  ==================  ==================
setup, SS                        +10.2 ps            +11.7 ps
hold, FF                         +5.5 ps             +4.7 ps
power, func workload, TT         29.06 mW            277.74 mW
static drop, func (VDD, VSS)     0.388%, 0.260%      1.214%, 1.136%
placed cells                     28,819              54,836
wire length                      214,679 um          505,208 um
clock latency, SS                250.7 ps            661.3 ps
clock skew (sign-off)            16.2 ps             77.6 ps
===============================  ==================  ==================

``make flat-timing-both-levels`` reported the flat reading against both levels' registers, which is
not judged: setup -1.1 ps at SS (func and capture) and hold -0.0 ps at FF on a line mapper output.
