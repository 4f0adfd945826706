011: Tile sign-off on the routed layout
=======================================

The whole sign-off ran on the routed tile of run 010 (``6_final.def`` and ``6_final.gds``).

First run
---------

Every check passed but one:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ldpc_tile: run once with --record, and commit it
   SIGNOFF FAIL ldpc_tile (not signed off): 27 passed; failed: record

The record holds the main figures that later runs are held to within 2%. A second run with
``--record`` wrote ``runs/signoff.csv`` and passed:

.. code-block:: text

   SIGNOFF PASS ldpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A third run without ``--record``, on the same layout rebuilt after changes to comments and settings
that the flow does not act on (the DEF came out byte for byte the same), passed with the record
check too:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ldpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Figures
-------

=============================  ==============
Figure                         value
=============================  ==============
Setup slack (SS)               +29.4 ps
Hold slack (FF)                +10.6 ps
Clock skew                     23.2 ps
Port registers from the mean   14.8 ps
Clock-pin slew at TT           42.1 ps
Power, functional workload     29.3 mW
Static drop (worst rail)       0.346%, 2.42 mV
Cell area                      4,473.2 um²
Utilization                    58.6%
Wire length                    222,980 um
Throughput (workload)          566.46 Gb/s
Parity latency                 5 cycles
=============================  ==============

The workload draws 29.3 mW at TT, about half of the 55 mW that the grid was sized for, so sign-off's
drop (0.346% against 0.8%) lies well under the flow's estimate at 55 mW (0.520% and 0.566%).

Notes from the run
------------------

- drc ran its deck on 36 of the die's 91 windows; 21,863 markers in nine rules that stock blocks
  also break were not judged.
- lvs traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.
- Two mutants of control registers survived (``u_closure.fold_valid_q`` and
  ``u_rotator_array.valid_q`` stuck at 1); the check passed with them.
- equiv and rtl compare with ``scan_en`` at 0 and leave out ``scan_out``.

A whole run took 8 to 11 minutes, with 62 to 65 minutes of processor time.
