039: Static drop of both workloads at both levels, and shift power by phase
===========================================================================

Run 039 took the sign-off command's power and ir checks through both workloads at both levels, on
the layouts of run 032 (commit c6de9a6), each with ``--only`` and its own output folder, from the
targets of mk/power.mk. It also took the shift workload phase by phase from simulation, in place of
the split from averages that *Power and static drop* gave before.

What the command measures
-------------------------

The ir check solves the grid at the power of the run that it is given, so its figure is at 1 times
the workload's power, and no power setting scales it. The locked limits (0.8% tile, 1.6% top) are
already the shares divided by 1.25. The figures at 1.25 times the power are the measured drops times
1.25 (checks/ir_budget.py), because a static drop is linear in the current.

Two limits of the power check shaped the shift runs. A window shorter than one clock cycle is
refused, so a 625 ps window after one phase's edge cannot be counted from the ordinary shift run:

.. code-block:: text

   ERROR power        0 of 1 items passed, 60 s
           error run: the workload's window, 2501.05 to 2501.68 ns, holds no whole cycle

The top's bench therefore got ``+shift_phase=K``, which clocks phase K alone for 64 whole shift cycles
and prints the window's bounds. A hardened block also counts at one power for all its copies, and
``power.macro_mw`` takes the block's name only:

.. code-block:: text

   error run: power.macro_mw: slice[0].u_tile must be a macro of the layout, with a power above zero

So the drop at the worst phase counts all eight tiles at their shifting power, where only two shift
in that window, and is an upper bound.

Changes
-------

- The tile's shift variant counts only the 1,998 shift cycles (the bench now prints
  ``shift_from_ns`` and ``shift_to_ns``), without the chains encoded before and after them.
- The top's shift variant counts each tile at the tile's shift power (10.149 mW) instead of the
  command's default, the tile's functional run (29.06 mW). The top's shift figure is now the
  workload's own and no longer a bound.
- signoff/ldpc_top-shift-phase.toml runs one phase alone (``-D phase=K``).

=========================  ==============================  ==============================
figure                     before (runs 012 and 032)       run 039
=========================  ==============================  ==============================
tile, shift power          9.96 mW, whole bench run        10.149 mW, shift cycles only
tile, shift drop VDD       0.104%                          0.106%
top, shift power           253.6 mW, tiles at 29.06 mW     102.4 mW, tiles at 10.149 mW
top, shift drop VDD        1.186%                          0.424%
top, func power and VDD    278.5 mW, 1.213%                278.5 mW, 1.213% (repeated)
phase 0, share of shift    41%, from averages              40%, simulated phase by phase
=========================  ==============================  ==============================

Results
-------

.. code-block:: text

   power tile | func | 29.1 mW | 0.388% | 0.260% | 0.486% | 0.325% | 1.00% | ldpc_tile-func, DEF 4cd2f6e
   power top | func | 278.5 mW | 1.213% | 1.216% | 1.517% | 1.520% | 2.00% | ldpc_top-func, DEF ec0c42d
   power top | shift | 102.4 mW | 0.424% | 0.404% | 0.530% | 0.505% | 2.00% | ldpc_top-shift, DEF ec0c42d
   power top | shift, phase 0 window, bound | 408.4 mW (x4) | 1.696% (x4) | 1.614% (x4) | 2.120% | 2.018% | 2.00% | ldpc_top-shift-worst, DEF ec0c42d
   sum func | VDD | 0.388% | 1.213% | 1.602% | 2.002% | met
   sum shift, phase 0 window, bound | VDD | 0.424% | 1.696% | 2.120% | 2.650% | met
   phase 0 | 20.915 mW | 83.6 mW | 81.2 mW | 164.8 mW | ldpc_top-shift-phase0
   phase 1 | 0.050 mW | 0.2 mW | 81.2 mW | 81.4 mW | ldpc_top-shift-phase1
   phase all | 21.103 mW |  |  | 102.3 mW (mean) | ldpc_top-shift: 21.181 mW
   POWER BUDGET PASS: worst 2.650% of 3.0% at 1.25 times the power

The top's own cells draw 20.9 mW on phase 0 and 0.05 to 0.08 mW on each other phase, whose own load
at the top is only the clock muxes, gates and tree of its two tiles. The four phases alone add up to
the full shift within 0.4%. In its 625 ps window phase 0 draws 164.8 mW, 1.6 times the cycle average,
and each other phase 81.4 mW.

Functional drop is the largest case, 2.00% summed at 1.25 times the power. The phase 0 window bound
sums to 2.65% on VDD, under 3%, but its top part (2.12% at 1.25 times) is over the top's 2.0% share.
Its worst point is on tile 6, which shifts on phase 2, so the bound is set by the tiles that it counts
wrongly as shifting.

Rerun
-----

From an empty build/power, ``make power-runs`` took 39 min 40 s (2.5 min for each tile run, 8 min
for each top run with ir, 3 min for each phase alone), and ``make power`` then wrote the same tables
and maps as the first runs, byte for byte. ``make power-budget-fault`` found both bad inputs:

.. code-block:: text

   power-budget: func, VDD: 3.611% at 1.25 times the power, over 3.0%
   power-budget: build/power/fault/stale.toml counts a tile at 29.06 mW, the tile's shift run gives 10.149 mW

What was not checked
--------------------

- The drop with only the two shifting tiles drawing their window power. The command cannot give the
  copies of a block different powers, and we did not repeat its ir check in a script of our own.
- A dynamic drop at the phase edges. The window figure assumes that each phase's charge reaches the
  bumps spread over its 625 ps.
- Each phase's falling clock edge lands in the window of the phase two later. The window figures put
  it in the phase's own window, which overstates phase 0 by about 3%.
- Glitch power, as before, since the activity comes from simulation without cell delays.
