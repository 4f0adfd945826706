038: Hand-off views of both levels
==================================

``make handoff`` wrote the views of both levels from the final databases of run 032 (commit
c6de9a6), which were taken as they were, with no stage redone: GDS, LEF, Liberty at SS, TT and FF,
the netlists with and without physical cells, SPEF, the SDC of each mode and a manifest. ``make
handoff-check`` then checked each view once, and ``make handoff-check-fault`` showed every one of
those checks failing on a bad input. The tile's abstract and timing views are byte for byte those
that the top was built with. Both GDS files were streamed again from the same DEF, and equal run
032's shape for shape (KLayout's layout comparison); only their time stamps differ.

.. code-block:: text

   # Hand-off views of ldpc_top, written by make handoff (mk/handoff.mk).
   level     ldpc_top
   commit    5ba1c3f (working tree differs from it in 2 files)
   run       032
   database  build/ldpc_top/6_final.odb

The two files were this record's documents, which changed no view.

Top abstract
------------

The view writer's abstract of the top left M3 to M7 open between the merged shapes (27% of M3 and
52% of M7 were free), and gave the supplies only as the layout's pins, pieces 18 to 40 nm wide at
the west and east ends of the M1 and M2 rails and the M6 and M8 straps. The hand-off abstract now blocks M1 to M8 whole inside the
1 um edge ring that the writer keeps as real metal, and gives the 60 M9 straps as the VDD and VSS
pins, where the bumps land. The LEF fell from 7.3 to 5.1 MB.

Timing views
------------

The first comparison read the view's tables directly against flat timing without derates. Every
setup and hold value came out 19 to 40 ps above flat, and every output delay 2 to 4 ps below:

.. code-block:: text

   fr_data[0] setup_rising rise at 0 ps: view -354.26 ps, flat -388.99 ps, +34.73 ps
   fr_data[0] hold_rising rise at 0 ps: view 466.03 ps, flat 430.75 ps, +35.28 ps
   lm_parity[0] rising_edge_late rise at 0 ps: view 768.76 ps, flat 771.07 ps, -2.31 ps

Flat timing with the constraints' 5% derates matched the setup and hold values within 2 ps, but put
the output delays 14 to 42 ps off. The writer keeps the derates in the checks and leaves them out of
the delay arcs, which a timer derates as those of any cell. The check now instantiates the view in a
wrapper and times it with the block's 5% on cell and net delays, against flat timing with the
constraints as written, which is how the top read the tile's views.

==================================================  ===================  ===================
comparison at SS, 140 values of 18 ports            setup and hold       output delays
==================================================  ===================  ===================
view's tables, flat without derates                 +19 to +40 ps        -2.0 to -4.4 ps
view's tables, flat with the 5% derates             within 2 ps          -42 to +39 ps
view timed with 5% on delays, flat with 5%          within 0.71 ps       within 0.71 ps
==================================================  ===================  ===================

.. code-block:: text

   HANDOFF LIBERTY PASS ldpc_top_SS.lib: 140 values of 18 ports, largest difference -0.71 ps (lm_valid[6] early rise from clk at 0 ps), tolerance 2 ps; 4 edges with no path in either
   HANDOFF LIBERTY PASS ldpc_top_TT.lib: 140 values of 18 ports, largest difference +0.73 ps (scan_out[1] late rise from clk at 0 ps), tolerance 2 ps; 4 edges with no path in either
   HANDOFF LIBERTY PASS ldpc_top_FF.lib: 140 values of 18 ports, largest difference -0.58 ps (scan_in[4] setup rise from clk at 40 ps), tolerance 2 ps; 4 edges with no path in either

The four edges without a path are the fall of ``rst_n``, which asserts the reset asynchronously,
for setup and hold at both slews. The view has no table for it either. The flat session left out the ten exceptions of
the functional mode, all with ``-to`` or ``-through``, as the model writer does.

Other views
-----------

.. code-block:: text

   HANDOFF LEF PASS build/handoff/ldpc_top/ldpc_top.lef: 5770 pins (5768 signal, 2 supply), 4774 abstract shapes beyond the layout pins reaching at most 0.161 um, supply pins on M9 equal to their stripes
   HANDOFF GDS PASS build/handoff/ldpc_top/ldpc_top.gds: top cell ldpc_top, 45 layers, 5770 pin labels; shapes reach 23 nm beyond the outline; 8 placements of ldpc_tile, equal to its own GDS on 33 layers
   HANDOFF NETLIST PASS build/handoff/ldpc_top/ldpc_top_physical.v: 194475 instances as placed, all on both supplies; the logical netlist has 53233, without 141242 fill, tap and decap cells
   flat SS: every driver with a load has parasitics (7880 unloaded outputs have none)
   HANDOFF SDC PASS ldpc_top_func.sdc SS: 2 clocks, setup 15.43 ps (written with 15.43), hold 36.04 ps (written with 36.04)

The tile passed the same checks (728 pins, 33 layers, 59,805 instances), and all 18 SDC sessions
repeated their slack. Each SDC was written with the three corners loaded, and the register it names
for each port budget lies within 0.3 ps of the mean latency at every corner, so one file serves each
corner alone. The mean latency of ``clk`` at the top's registers is 591.0 ps at SS, 421.6 ps at TT
and 325.5 ps at FF.

``make handoff`` took 41 s with both levels' layouts, GDS and tile views in place, and 82 s with the
top's views written as well. ``make handoff-check`` took 72 s, and ``make handoff-check-fault`` 48 s.

Not checked
-----------

- The views were not rebuilt from a fresh checkout. The rules depend on the final stage's files, so
  a fresh build runs both flows first.
- No LVS was run on the netlist with physical cells, and no chip-level placement or routing was
  tried with the abstract.
- The top's shapes reach 23 nm past its south and north edges. The check reports it and does not
  judge it; the integration notes ask the chip for that margin.
- Some abstract pin shapes lie under an obstruction of their own layer (304 at the tile, 3,308 at
  the top). They are the pins' added own-net pieces that the edge ring covers by design, and the
  top routed and signed off against the tile's.
- The Liberty covers the functional mode only. The test modes are timed on the netlists with their
  SDC files.
