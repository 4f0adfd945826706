005: Top power grid, drop before freezing
=========================================

We sized the top's grid by its static drop alone, before any top logic is placed, with
``make ldpc_top-ir``. The run builds the real floorplan and grid scripts on a netlist of the eight
tiles only, so the die (179.712 x 576.72 um) and the straps are the ones the flow draws.

What was modelled
-----------------

- Each tile draws 7.3 W/mm2 over its outline (63.828 x 127.71 um), 59.5 mW, which is 1.25 times the
  planned workload power. The power is set on the tile instance (``set_pdnsim_inst_power``), so the
  analysis draws it evenly at the tile's 16 VDD and 16 VSS M6 pin straps where the M7 straps drop
  onto them. The tile's own grid below its pins is the tile's share and is not in this run.
- The top's own logic, the planned 0.42 W less eight tiles of 45 mW, times 1.25 (75 mW), is spread
  evenly over the 12,725 tap and end cells, which sit on the M1/M2 rails of every row of the strips
  and channels.
- The supply is 0.7 V, the typical corner, where sign-off judges the drop.
- Sources are the 48 bumps, 4 x 12 on a 50 um pitch with VDD and VSS alternating, as five feed
  points along each M9 strap of the rail that runs under a 20 um pad (390 VDD and 414 VSS points).
  Sign-off reads the same points from ``flow/top/power_sources.toml`` (``make ldpc_top-bumps``).
- Sheet resistances are sign-off's for ASAP7: the platform's per-length values at minimum width
  (M1 1.268 to M7 0.401 ohm a square), M8 and M9 as M7, vias 17.2 to 6.3 ohm a cut.

Result
------

The final grid has M7 straps of 0.544 um at a 5.4 um pitch and M8 and M9 straps of 1.9 um with 1.0 um
gaps (5.8 um pitch), starting 3.9 um from the die edge::

    ir: 59.5 mW a tile, 75.0 mW over 12725 taps, 551.0 mW in all at 0.70 V
    ir: VDD worst drop 8.95 mV, 1.279% of 0.70 V
    ir: VSS worst drop 9.03 mV, 1.291% of 0.70 V

Both rails keep 35% of the top's share of 2.0% at 1.25 times the power. At the workload's power that
is about 1.02% and 1.03% against 1.6%. The worst nodes are tile 7 (VDD) and a tap at the north edge
(VSS): the top row of tiles ends 13 um beyond the last bump row.

Strap choices
-------------

All at 1.25 times the power, 0.7 V, feed points under the pads:

=====================================  ==========  ==========
Grid                                   VDD drop    VSS drop
=====================================  ==========  ==========
M8/M9 1.0 um at 4.0 um                 1.655%      1.751%
M8/M9 1.6 um at 5.2 um                 1.356%      1.393%
M8/M9 1.9 um at 5.8 um, offset 1.0     1.249%      1.511%
same, M7 at a 10.8 um pitch            1.489%      1.805%
same, M7 at a 3.24 um pitch            1.176%      1.288%
M8/M9 1.9 um at 5.8 um, offset 3.9     1.279%      1.291%
=====================================  ==========  ==========

M8 and M9 are as wide as the deck allows with the 1.0 um spacing that it asks between long wide
straps. The offset decides whether a pad covers three or four straps of a rail; 3.9 um balances the two
rails. A denser M7 gains 0.1 to 0.2 points but takes tracks from the top's vertical routing, so it
stays at 5.4 um.

Checks
------

- With the pads as 20 um sources in place of the feed points the drop is 1.215% and 1.205%.
- At the slow corner's 0.63 V the same currents give 1.579% and 1.593%, still under 2.0%.
- The run fails when a rail exceeds 2.0%: with the tile density doubled to 14.6 W/mm2 it stopped with
  ``ir: VDD drops 2.477%, over the top's share of 2.0%`` and exit 1, and wrote no summary.

Not checked
-----------

The tile's internal drop, current density and EM, the real placement of the top's cells, and the
routed tile's pins (the views come from the tile's placement). The run must be repeated when the
tile outline or its supply pins change, and ``flow/top/power_sources.toml`` regenerated with it.
