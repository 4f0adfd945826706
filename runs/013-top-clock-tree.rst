013: Top clock tree across the hierarchy
========================================

The new stage ``4_cts`` builds one tree for the functional clocks and the shift phases, balances the
top's registers against the tiles' registers rather than their clock pins, reads both modes again so
that the port budgets follow the tree, and repairs setup and hold with SS and FF loaded. These
figures are from the tile of run 012 (62.1 x 124.2 um).

Tree
----

The clock muxes' selects are left free while the tree is built, and ``shift_clk0`` to ``shift_clk3``
are clocks of their own, logically exclusive with ``clk`` and ``hclk``. The builder then makes six
roots and balances each phase like the core clock; in shift mode tiles 0 and 4 land within 10 ps of
the top's registers on phase 0. Each tile's clock mux and gate stand two rows below its clock pin,
and the gate's enable register and the inverter before it stand beside the gate, since the gate is
clocked a tile insertion earlier than the top's registers (that path missed by 22 ps before).

The builder copies the RTL's clock gates next to their registers (ICGx1 to ICGx5 only; the DC gates
need 110 ps of enable setup at SS against 65 ps). Copies took the first input stage's enable from
-304 ps to within a few ps, together with moving its logic cone next to the tile's ``fr_valid`` pin.

Tile insertion
--------------

The insertion is taken from the tile's timing views, midway between ``min_clock_tree_path`` and
``max_clock_tree_path`` at the slew at the pin: 232 to 241 ps at SS, 163 to 168 ps at TT and 128 to
133 ps at FF (the routed tile's own tree in run 012 gives its latest register 268 ps at SS). The
builder aims each tile pin at ``max_clock_tree_path``, which left the tiles' registers 10 to 29 ps
ahead of the top's mean at SS. A buffer before each tile pin (BUFx2 or BUFx4, tried in place) evens
them out:

====  =================  =================
tile  before SS / FF     after SS / FF
====  =================  =================
0     -28.7 / -40.1      +8.7 / -21.9
2     -16.6 / -28.3      +7.4 / -15.3
4     -28.5 / -18.9      -4.5 / -5.9
6     -10.0 / +0.9       (none)
====  =================  =================

The top's registers take 628 ps at SS and 359 ps at FF, a tile insertion beyond the tile pins. That
latency is set by the tiles: their pins cannot be reached before about 390 ps at SS on this die.

Ports
-----

Port budgets count from a reference register whose clock path shares nothing with the port
registers', so the 5% derates cost about a tenth of the latency on every port path, in setup and in
hold alike. With a minimum input delay of 0, each ``fr_data`` bit needs about 55 ps of hold delay at
FF, and the bits have a window of under 100 ps between that and their SS setup. Hold repair takes the
delay cells alone (buffers had strung up to eight cells on a bit), then a setup pass that keeps
them, then hold again.

Scan chains now start at a core flop (chains 3, 4 and 5 started in the register slave, whose
``scan_in`` link then read as a crossing 397 ps over its bound), and no chain ends on a
synchroniser's first stage.

The first four rows below were taken on the tile of run 010 (63.828 x 127.71 um), the last on the
tile of run 012.

==========================================  ========  =======  ========  ==========
4_cts, func mode unless noted               SS WNS    FF hold  shift SS  hold cells
==========================================  ========  =======  ========  ==========
first tree, one repair                      -110.8    -68.9    -203.5    10,001 (cap)
test-mode exceptions, enable cones          -33.2     +1.4     +111.6    11,903
no DC gates, second setup pass              -22.1     +2.3     +108.5    11,776
gate enable beside the tile gate            -21.7     0.0      +124.0    10,546
final scripts, tile of run 012              -40.0     +1.3     +146.2    11,045
==========================================  ========  =======  ========  ==========

The last row misses on ``lm_valid[7]``, whose register stands 260 um from its pin, and on stage-1
enables. Moving the port registers to their pins broke the core reset's tree (-256 ps) and was taken
back.

Not checked
-----------

The tree was balanced at SS; at FF the tiles 0 to 3 stay 14 to 22 ps ahead of the top, because a
buffer adds twice as much at SS as at FF while the tiles trail by more at FF. That gap is what the
hold repair of run 014 paid for on the parity paths.
