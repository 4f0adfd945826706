=======================
Power and static drop
=======================

The specification limits the static drop to 3% per rail at 1.25 times the power of each of two
workloads: every tile encoding random data at full rate, and every chain shifting random patterns.
The drops of the two levels add, so we give the tile 1.0% and the top 2.0%. The sign-off command
measures at the workload's own power, so its limits are those shares divided by 1.25: 0.8% for the
tile and 1.6% for the top. Each tile's drop is measured from its own M6 pins, the top's from the bump
feed points in flow/top/power_sources.toml.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 14 14 32

   * - level
     - workload
     - power
     - VDD drop
     - VSS drop
     - run
   * - tile
     - func
     - 29.1 mW
     - 0.388%
     - 0.260%
     - whole sign-off, run 012
   * - tile
     - shift
     - 9.96 mW
     - 0.104%
     - 0.087%
     - signoff/ldpc_tile-shift.toml, ``--only power,ir``, run 012 layout
   * - top
     - func
     - 277.8 mW
     - 1.214%
     - 1.136%
     - whole sign-off, run 017 (layout of run 014)
   * - top
     - shift
     - 253.4 mW
     - 1.186%
     - 1.130%
     - signoff/ldpc_top-shift.toml, ``--only power,ir``, layout of run 014

Summed over the levels at the workload's power, the worst rail drops 1.60% in func (0.388% +
1.214%) and 1.29% in shift, against 2.4%; at 1.25 times the power that is about 2.0% and 1.6%
against 3%.

Notes
=====

- The top's shift run counts each tile at the 29.06 mW of the tile's own functional run, which is
  the command's default for a hardened block. The tile's own shift run drew 9.96 mW, so the top's
  shift figure is an upper bound.
- The tile's shift run takes its activity from the whole bench run, which encodes a short chain
  before and after the shift. The top bench marks its shift window, and the top's run counts only
  that window (45.5 to 446.8 ns).
- Activity comes from simulations without cell delays, so glitch power is left out.
- The top's grid was sized before placement by a grid-only run with the tiles at 7.3 W/mm2
  (runs 005 and 015). The phases of the shift clock are not reported apart (review finding R11).
