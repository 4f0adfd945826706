017: Whole sign-off of the top on run 014's layout
==================================================

The sign-off command ran whole on the top of run 014 (commit 3699c0b), from a saved copy of its
layout and of the tile's views, GDS and PASS report (``-D build=...``), with the tile of run 012.
It took about 45 minutes; the timing audits of func and capture at SS, on one thread each, took most
of it.

.. code-block:: text

   FAIL  structure    3 of 6 items passed
   FAIL  crossings    2 of 4 items passed
   FAIL  equiv        5 of 6 items passed
   FAIL  electrical   9 of 19 items passed
   FAIL  slack        61 of 66 items passed
   FAIL  rtl          5 of 6 items passed
   FAIL  routing      5 of 6 items passed
   FAIL  constrained  25 of 26 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL ldpc_top (not signed off): 20 passed; failed: equiv, rtl, structure, crossings,
   routing, slack, electrical, constrained, record

Passed: size, placement, design, grid, bench, macros, coverage, gatesim, parasitics, corners, power,
lvs, ir, mutants, drc, exceptions, clocks, sdc, levels and goals.

=============================  =====================================
figure                         value
=============================  =====================================
setup slack                    -22.1 ps (func, SS)
hold slack                     -1.9 ps (func and capture, FF)
clock skew                     38.4 ps
clock latency                  642 ps
clock-pin slew at TT           39.9 ps
port registers from the mean   23.8 ps
power, functional workload     277.8 mW (232.4 mW in the tiles)
static drop                    1.214% (8.5 mV) against 1.6%
cells in both levels           225,799 synthesized
die                            176.256 x 562.41 um, 99,128 um2
=============================  =====================================

Causes and what followed
------------------------

- structure: the 8 top lockup latches, ``hreadyout`` and ``hresp`` (constant by the specification)
  and 30 AHB inputs that a word-only slave does not read were not listed. They now stand under
  ``[[allow]]`` with their reasons; ``--only structure,crossings`` then passed on the same layout.
- crossings: the ENABLE and request synchronisers, the acknowledge synchroniser, the shadow copies
  and the scan link from the register slave into a lockup latch were not listed. They now stand under
  ``[[crossing]]``.
- equiv and rtl: the 8 top lockup latches take ``scan_in`` in the RTL but the last flop of the top
  chain in the netlist. Open: the latches belong in the flow's stitching, as the tile's are.
- slack: 33 port paths at SS behind ``fr_valid`` and from the tiles into output stage 1, 7 hold ends
  at FF behind ``fr_valid``. Open, see runs 015 and 016.
- electrical: the tile clock muxes' select net is unbuffered (849 ps slew), and 37 input ports meet
  logic without a buffer. Open, see run 015.
- routing: 120 M5 end-of-line markers at the tiles' south pins, under the abstract's merged
  obstructions. Open, see run 015.
- constrained: in shift, the false paths into the tiles' functional inputs leave the crossings
  between phases without a bound. Open.
- record: there are no recorded figures for the top yet.

Every open item stands in ``signoff/pending``.
