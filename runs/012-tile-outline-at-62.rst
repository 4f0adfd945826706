012: Tile outline from the measured growth, and scan_out in the views
=====================================================================

The tile routed at 58.6% in the outline of run 002 (run 010), against the 62% that the floorplan
must give. That outline assumed that scan, the clock tree and repair add 16% to the synthesized
cells, and they added 11.0%. We sized the outline again from what run 010 measured, and changed the
timing views so that ``scan_out`` is timed from the falling edge alone.

Outline
-------

=====================================  ============
item                                   area
=====================================  ============
synthesized cells, 4,177 flops         3,760.4 um²
scan twins, 0.0729 um² a flop          304.5 um²
scan netlist                           4,064.9 um²
routed cells and taps in run 010       4,513.8 um² (11.0% over the scan netlist)
core at 62%                            7,280 um²
=====================================  ============

The 1:2 outlines come in steps of 5 sites and 2 rows. The nearest is 1,110 sites by 450 rows
(59.94 x 121.5 um, 7,283 um² of core), which with the margins of 20 sites and 5 rows makes the die
62.1 x 124.2 um, 61.96% at the growth of run 010. The bands keep a third of the M6 tracks at 41
tracks each:

.. code-block:: text

   reserved M6 tracks: 16 bands of 41, every 117 tracks from track 72, 656 of 1941 in all
   M6 tracks free for pins on the west and east edges: 1083

One VDD and one VSS M6 strap still sit in each of the 17 gaps, as the floorplan's check confirms.

Tries
-----

Overflow is in gcell edges over the adjusted capacity:

================  ========  ==========  ===========  ============  ============  ============
Outline (um)      Density   placed      first route  after repair  utilization   result
================  ========  ==========  ===========  ============  ============  ============
62.1 x 124.2      0.60      1           3            1             61.4%         stopped
62.1 x 124.2      0.64      3           1            0             61.3%         routed clean
61.83 x 123.66    0.64      6           19           2             63.2%         stopped
================  ========  ==========  ===========  ============  ============  ============

With the old target density of 0.60 the cells fill the core almost evenly.

The placer reports a minimum feasible density of 0.5964 (cell area over free area) and raises the
target to 0.6061 (``tools/logs/012-tile-placement-density.txt``).

Routability-driven placement then has no free area to move cells out of a hot spot, and the same
gcell column overflowed at placement and after repair:

.. code-block:: text

   comment: capacity:16 usage:17 congestion:1
   bbox = (7.9800, 77.5200) - (8.5500, 78.0900) on Layer -

It lies 8 um inside the west edge, among the input pins, their buffers and hold cells and the
stager, on a VSS M5 strap, where a column has 16 tracks against 21 away from the straps. A density
of 0.64 keeps about the same ratio to the cells that run 004 chose (0.60 over 55.7%), and routed
without overflow after repair, with no violation in detailed routing.

In the smaller outline the tree and repair added more cells (12.2% over the scan netlist against
9.9%), and 2 edges still overflowed after repair. Growth varies by about two points between draws,
so 1,110 by 450 stays. It routes at 61.3%, not 62.0%, because the shorter wires took fewer repair
cells than in run 010 (4,466.8 um² against 4,513.8 um²).

Flow figures
------------

======================  ==========  ==========  ===========  ========  ========
Stage                   WNS SS      hold FF     utilization  cells     overflow
======================  ==========  ==========  ===========  ========  ========
global placement        +41.9 ps    (ideal)     59.8%        29,249
placement               +34.0 ps    (ideal)     59.8%        29,259    3
clock tree              +6.7 ps     +8.0 ps     61.1%        29,897
first global route      +5.9 ps     +4.9 ps     61.1%        29,897    1
global route            +8.5 ps     +6.1 ps     61.3%        30,171    0
detailed route          +7.5 ps     +5.2 ps     61.3%        30,171    0 DRC
======================  ==========  ==========  ===========  ========  ========

Extracted, one session for each mode and corner:

========  =============  =============  ==================
Mode      setup, SS      hold, FF       skew SS / TT / FF
========  =============  =============  ==================
func      +7.5 ps        +5.4 ps        15.6 / 15.2 / 14.7
shift     +396.7 ps      +5.4 ps        same
capture   +7.5 ps        +5.4 ps        same
========  =============  =============  ==================

The worst clock-pin slew is 42.0 ps at TT. The flow's drop check at 55 mW gives 0.562% on VDD and
0.540% on VSS against 0.8%. The wires are 214,679 um long (222,979 um in run 010). The stages take
38 s, and the views, timing, drop and GDS bring ``make ldpc_tile-views ldpc_tile-gds`` with timing
and drop to 78 s on 8 threads.

The floorplan, route-layer and threshold-voltage checks of CI pass on the routed tile:

.. code-block:: text

   pass outline 1:2.000
   pass routed utilization 61.3%
   pass 656 of 1941 M6 tracks reserved in 16 bands
   FLOORPLAN TARGETS PASS ldpc_tile

Scan outputs in the timing views
--------------------------------

The top's shift timing (run 006) missed by 536 ps on links between tiles because the tile's views
gave ``scan_out`` a rising-edge arc through the lockup latch's D to Q path. The chain's last flop
reaches the latch while it is closed, so ``scan_out`` only changes after the falling edge. The views'
sessions now disable the D to Q arc of the lockup latches before the model is written (the tile's
own constraints keep it), and check that every arc to a scan output starts at the falling edge.

The current flow writes no rising-edge arc with or without the disable: since run 010 each latch
drives its port through a buffer, and the views of that layout came out byte for byte the same
both ways, placed and routed, at SS, in func and shift mode. The arc appears where the latch drives
the port directly, as at the placement that run 006 used. On a copy of this run's placement with the
eight scan output buffers taken out:

=====================  ======================================  ===================================
Views                  arcs to scan_out[7:0]                   all 718 other pins
=====================  ======================================  ===================================
without the disable    16 rising_edge, 16 falling_edge         (reference)
with the disable       16 falling_edge                         the same, tables compared by value
=====================  ======================================  ===================================

With the disable taken out of a copy of the script, the new check stops on that copy:

.. code-block:: text

   Error: views_nodisable.tcl, 92 scan_out[7] has arcs falling_edge rising_edge in .../bad_nobuf_SS.lib

On the routed tile all three views pass it (``timing model: 8 scan outputs with falling-edge arcs
only``).

Sign-off
--------

The whole sign-off ran three times on this layout. The first run failed only the record, since the
outline, the wires and the slack had moved by more than 2%:

.. code-block:: text

   FAIL  record       12 of 16 items passed, 0 s
           fail core_area_um2: 7282.7, recorded as 7709.1 (within 154)
           fail die_area_um2: 7712.8, recorded as 8151.5 (within 163)
           fail setup_slack_ns: 0.010162, recorded as 0.029427 (within 0.0136)
           fail wire_length_um: 2.1468e+05, recorded as 2.2298e+05 (within 4.46e+03)

One run with ``--record`` rewrote ``runs/signoff.csv``, and a third run, without it, passed with the
record check:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ldpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=============================  ==============  ==============
Figure                         run 011         run 012
=============================  ==============  ==============
Die                            63.828 x        62.1 x
                               127.71 um       124.2 um
Utilization                    58.6%           61.3%
Cell area (no taps)            4,473.2 um²     4,427.3 um²
Setup slack (SS)               +29.4 ps        +10.2 ps
Hold slack (FF)                +10.6 ps        +5.5 ps
Clock skew                     23.2 ps         16.2 ps
Port registers from the mean   14.8 ps         10.2 ps
Clock-pin slew at TT           42.1 ps         41.0 ps
Power, functional workload     29.3 mW         29.1 mW
Static drop, VDD / VSS         0.346%          0.388% / 0.260%
Wire length                    222,980 um      214,679 um
=============================  ==============  ==============

The worst setup path is ``in_start`` to ``u_stager.pointer_q[1]`` and the worst hold path
``scan_in[3]`` to a scan input of the rotated register at FF. The worst drop (2.72 mV) is at the
clock root buffer, near the west edge at mid-height. A whole run took 6.5 to 8.5 minutes.

Not checked
-----------

- The top has not been rebuilt on these views. Its floorplan follows the tile's LEF, but the tile
  shrank by 1.73 x 3.51 um, so the top's die and its bump feed points change.
- The top's shift timing has not been run on the new views.
- Setup slack at SS fell from +22.2 ps (run 010) to +7.5 ps in the flow and from +29.4 to +10.2 ps
  in sign-off, on a port path (``in_start`` to the stager's slot pointer). It is met, with less
  margin for the next change.
