=======================
Power and static drop
=======================

The specification limits the static drop to 3% per rail at 1.25 times the power of each of two
workloads: every tile encoding random data at full rate (func), and every chain shifting random
patterns (shift). The drops of the two levels add, so we give the tile 1.0% and the top 2.0%. Each
tile's drop is measured from its own M6 pins, the top's from the bump feed points in
flow/top/power_sources.toml, and the worst point of each level is added to the other's.

How the figures are made
========================

Every figure comes from the sign-off command's power and ir checks, run with ``--only power,ir``:

- The power check simulates one bench run on the final netlist, without cell delays, counts the
  toggles of every pin within a window of whole clock cycles, and computes the power at the typical
  corner with the extracted parasitics. The window is given as two times, or as two figures that the
  bench prints. A window shorter than one cycle is refused ("holds no whole cycle").
- The ir check turns each instance's power into a constant current at the typical supply (0.7 V)
  and solves the grid from ideal sources. Its figure is the drop at the run's own power.
- A hardened tile counts at the top at one power for all eight instances: the tile's own functional
  run unless ``power.macro_mw`` gives another.

The command has no setting that scales the power. Its limits are therefore our shares divided by
1.25 (0.8% for the tile and 1.6% for the top), and the figures at 1.25 times the power are the
measured drops times 1.25, since a static drop is linear in the current. checks/ir_budget.py makes
that computation, sums the levels and fails on a sum over 3%.

.. list-table::
   :header-rows: 1
   :widths: 27 20 27 12 14

   * - configuration
     - bench run
     - window
     - each tile at the top
     - run folder
   * - signoff/ldpc_tile.toml
     - ``+test=workload``
     - whole run
     -
     - ldpc_tile-func
   * - signoff/ldpc_tile-shift.toml
     - ``+test=shift``
     - ``shift_from_ns`` to ``shift_to_ns``, 1,998 shift cycles
     -
     - ldpc_tile-shift
   * - signoff/ldpc_top.toml
     - ``+test=workload``
     - whole run
     - tile's func run
     - ldpc_top-func
   * - signoff/ldpc_top-shift.toml
     - ``+test=shift``
     - ``shift_from_ns`` to ``shift_to_ns``, 160 shift cycles
     - tile's shift run
     - ldpc_top-shift
   * - signoff/ldpc_top-shift-phase.toml, ``-D phase=K``
     - ``+test=shift +shift_phase=K``
     - ``phase_from_ns`` to ``phase_to_ns``, 64 cycles of phase K alone
     - tile's shift run
     - ldpc_top-shift-phaseK, and ldpc_top-shift-worst at the worst phase

Each run is a target of mk/power.mk with its own folder under build/power (see Rerunning).

Results
=======

In the table below, the VDD and VSS columns hold the command's figures at each run's power, except in
the rows marked x4, which are four times a measured run (see Shift power by phase). The columns at
1.25 times the power are computed, and the share is the level's part of 3% at 1.25 times the power.
A run is named by its folder and the first digits of its layout's DEF hash. Figures in the text are
those of run 056, on the layouts of release 1.5, whose tile is release 1.3's. Release 1.4's layouts
(run 054) gave 0.425% and 1.218% on VDD in the functional workload and 2.700% summed at 1.25 times
the power in phase 0's window, release 1.3's (run 051) 0.425% and 1.533% on VDD in the functional workload and 2.710% summed at 1.25 times
release 1.1's (run 046c) 0.448%, 1.251% and 2.734%, and release 1.0's (run 040) 0.39%, 1.21% and
2.65%.

.. include:: power_results.inc

Summed over the levels per rail:

.. include:: power_sums.inc

The functional workload is the largest at both levels. Its worst rail sums to 2.05% at 1.25 times
the power, against 3%. The top's functional drop is 1.219% at 1 x, against 1.533% in release 1.3. There
the worst node was a clock leaf buffer that stood 2.4 um past its row's last M2 to M5 via stack, so
that its 85 uA crossed 2.4 um of thin rail (run 052); the tree stage now moves such buffers back onto
the stack, and the worst node lies in tile 6. flow/drop_report.py gives the cell, rail, stack, straps
and bumps at a run's worst node. The shift workload draws 36%
of the functional power at the top, since a tile draws 10.2 mW while shifting against 29.1 mW while
encoding. The window after phase 0's edge is
the hardest shift case. Its top figure is an upper bound that exceeds the top's 2.0% share,
but the sum of both levels stays under 3%.

Release 1.2's power and drop, of the tile after its ECO in the top of release 1.1, are given in run
record 048 (worst rail 2.731% summed at 1.25 times the power, in phase 0's window).

Drop maps
---------

Each picture shows VDD on the left and VSS on the right, over the die, with the worst drop in each
square of about a micron. The scale runs from white (no drop) through yellow and red to dark red at the level's
limit at the workload's power (0.8% or 5.6 mV for the tile, 1.6% or 11.2 mV for the top). Purple
marks a drop over it, and grey a square without cells. The command reports each tile at the top as
one node, so its outline takes one colour. flow/drop_map.py draws them from the command's voltage
files (make power-images), from the runs of run 056 in the results table (the tile's are run 051's,
on the same layout).

.. figure:: images/ir_ldpc_tile_func.png
   :width: 260

   Tile, func: signoff/ldpc_tile.toml, 29.0 mW.

.. figure:: images/ir_ldpc_tile_shift.png
   :width: 260

   Tile, shift: signoff/ldpc_tile-shift.toml, 10.1 mW over whole shift cycles.

.. figure:: images/ir_ldpc_tile_shift_window.png
   :width: 260

   Tile, shift, the window after its own phase's edge: the same run, drops times four.

.. figure:: images/ir_ldpc_top_func.png
   :width: 300

   Top, func: signoff/ldpc_top.toml, tiles at 29.0 mW each.

.. figure:: images/ir_ldpc_top_shift.png
   :width: 300

   Top, shift: signoff/ldpc_top-shift.toml, tiles at 10.1 mW each.

.. figure:: images/ir_ldpc_top_shift_window.png
   :width: 300

   Top, shift, the window after phase 0's edge: signoff/ldpc_top-shift-phase.toml with
   ``-D phase=0``, drops times four, every tile counted as if it shifted on phase 0.

Shift power by phase
====================

The top shifts on phase 0 together with tiles 0 and 4, and each other phase clocks two tiles (review
finding R11). We take the shift run phase by phase from simulation. With ``+shift_phase=K`` the top's
bench clocks phase K alone for 64 shift cycles in the middle of the first load (cycles 64 to 127),
and prints the window's bounds as ``phase_from_ns`` and ``phase_to_ns``. The other phases stop two
steps before the window, so that their last falling edges fall outside it. The window then holds
exactly 64 rising and 64 falling edges of phase K and no other clock edge. The chains on phase K
shift the same random content as in the full shift. The top's chains on phase 0 take a new random
``scan_in`` each cycle, so none of their flops is held by a stopped neighbour. The tiles are simulated
as well, but count at their own run's power. Each phase is run with its own output folder, power
alone, and the drop is then run at the phase whose window draws the most.

A tile has one clock, so its own shift run is already the run of its phase. Each tile counts at that
power at the top, in place of the command's default, which is the tile's functional run.

In the table below, the top's cycle average is measured: the power of the top's own cells over the
64 cycles of its phase alone. The window columns are computed from it and from the tile's shift run,
and hold the power of the 625 ps after each phase's rising edge, with two tiles shifting and six
leaking. The four phase runs add up to the full shift run (the last row). make power-budget fails
where they differ by more than 2%, which would mean that the one-phase window lost activity.

.. include:: power_phases.inc

We place the whole of
a phase's energy in its window, both edges of its clock, the data that it launches and the latches
that it opens, so the dynamic part of each run is multiplied by four and leakage is added once. The
falling edge of phase K in fact lands in the window of phase K + 2. This overstates the window of
phase 0 by about 3%, half of the top's clock tree on phase 0. Phase 0 draws 1.6 times the cycle
average of 101 mW in its window, and each other phase 0.8 times.

Static drop at a phase's power
------------------------------

The static analysis takes an average current. Giving it a phase's window power assumes that the
bumps and the upper grid see each phase's charge spread evenly over the 625 ps until the next
phase's edge, and that the cells, wires and fill capacitance on the die supply the peak inside that
window. The cycle average assumes that the charge spreads over all four phases. The peak in the tens
of picoseconds after an edge is a dynamic drop, which is not analysed here.

The drop at phase 0's window is measured by the command at that phase's cycle average and multiplied
by four. The command counts the same power in all eight tiles, so every tile is counted at its window
power, while in the window after phase 0's edge only tiles 0 and 4 draw it. The figure is therefore an
upper bound. Even so, the tile's 0.58% and the top's 2.12% at 1.25 times the power sum to 2.70% on
VDD, under 3%. The top's part of that
bound is over its 2.0% share. We keep the sum of both levels, which the specification limits, as the
measure for this case.

Notes
=====

- Activity comes from simulations without cell delays, so glitch power is left out.
- Where ``power.macro_mw`` sets a tile's power, the command marks the top's power and drop as
  estimates, because the tile's power then comes from the configuration and not from its own run.
  make power-budget fails when the configurations' figure differs from the tile's shift run.
- The top's grid was sized before placement by a grid-only run with the tiles at 7.3 W/mm² (runs 005
  and 015).

Rerunning
=========

The targets of mk/power.mk rerun the whole set on the layouts in build/. A top run takes one run of
the command at a time, also under ``make -j``. Times are those of run 039. ``make power`` reads the
tile's sign-off report of ``make signoff``, so it runs after that.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - target
     - what it runs
     - time
   * - ``power-runs``
     - every run below, in order
     - 40 min
   * - build/power/ldpc_tile-func, -shift
     - the tile's power and ir, each workload
     - 2.5 min each
   * - build/power/ldpc_top-func, -shift
     - the top's power and ir, each workload
     - 8 min each
   * - build/power/ldpc_top-shift-phase0 to 3
     - the top's power with each phase alone
     - 3 min each
   * - build/power/ldpc_top-shift-worst
     - the top's power and ir at the phase whose window draws the most
     - 8 min
   * - ``power-images``
     - the drop maps in doc/images
     - 10 s
   * - ``power-budget``
     - the sums and the tables that this document includes
     - 1 s
   * - ``power-budget-fault``
     - the budget on a raised drop and on a stale tile power, which must both fail
     - 1 s

A report folder is redone when its configuration, bench, limits or layout changes. After the tile's
shift power changes, the figure in signoff/ldpc_top-shift.toml and signoff/ldpc_top-shift-phase.toml
is set to the new value before the top's shift runs.
