015: Top port buffers, clock select and the stage-1 enables
===========================================================

We tried to close three of the electrical and timing items that the partial sign-off of run 014
left open: ports without a buffer, the unbuffered select of the tile clock muxes, and the SS misses
on the port paths. Neither of the two flow changes passed the global-route gate, and the committed
scripts no longer pass it either: rebuilt from them, the global route ends at -39.4 ps, where run 014
read -13.8 ps. The scripts stay as committed, and the routed layout is still the one of run 014.

Stage-1 enables
---------------

The worst SS end is the enable of a stage-1 gate copy behind ``fr_valid[4]`` (-22.1 ps at sign-off).
The copy is clocked from a leaf 122 ps before the reference register, so the enable has about
145 ps after the input budget. Its path is short apart from one delay cell:

.. code-block:: text

   0.3390    0.9982 v input external delay
   0.0509    1.0556 v remap81834/Y (OA211x2_ASAP7_75t_L)
   0.0276    1.0832 v clkgate_enable62938/Y (BUFx6f_ASAP7_75t_L)
   0.0826    1.1659 v hold85540/Y (HB3xp67_ASAP7_75t_R)
   1.1438   data required time

Without the delay cell it meets by about 60 ps. At FF the copies are clocked 13 to 30 ps after the
reference, so the enable needs about 25 ps of delay for hold, and a copy without a delay cell
(``clone_16_slice_6``, 27 ps from the port) meets hold by +2.1 ps. The window is narrow but open, so
the enable does not fail structurally, and the RTL keeps its stage-1 gate. The miss comes from the
hold repair, which sized the cell on estimated wires and clock arrivals that moved later.

Port buffers
------------

``buffer_ports -inputs -outputs`` after the fences came off put 3,120 input and 2,608 output buffers
in (the shift phases held out with ``set_dont_touch`` on their nets). Setup repair removed only a few
of them. Hold repair then sized its delay cells on top of each buffer, and the ``fr_data`` bits
carried 233 ps of buffers and delay cells at SS. The global route ended at -22.6 ps (TNS -189.8 ps,
FF hold -27.8 ps) and stopped at the -20 ps gate, so the change was taken back. Against the rebuild of
the committed scripts below it is 17 ps better, so it should be tried again once the flow repeats.

Clock select
------------

The select of the tile clock muxes is constant in every mode, so repair leaves it alone once the
modes are read. A ``repair_design`` right after the tree, while the test inputs are still free,
fixed 47 slew ends. The global route then ended at -41.1 ps with a TNS of -15,179 ps, and the
``fr_data`` bits carried up to 282 ps of delay. That is within 2 ps of the committed scripts' rebuild,
so the step neither helped nor hurt the slack, but it was taken back with the other.

The slew report shows where the select really goes wrong: the inverter inside each mux wrapper
(``u_select_inverter``) stays where placement left it when the mux moves under its tile, so both its
input and output nets are long. Moving the inverter with the mux, then buffering the select net, is
the next step.

==========================================  ========  =========  =======  ==========
global route, func                          SS WNS    SS TNS     FF hold  hold cells
==========================================  ========  =========  =======  ==========
run 014                                     -13.8     -176.2     -18.7    3,416
committed scripts, rebuilt                  -39.4     -12,918.0  -15.1    2,608
port buffers before the incremental pass    -22.6     -189.8     -27.8    5,651
repair_design after the tree                -41.1     -15,178.6  -17.8    2,881
==========================================  ========  =========  =======  ==========

Before the hold cells of this stage the rebuild already read -38.9 ps (run 014: -13.0 ps), and its
tree stage -39.1 ps against -40.0 ps in run 013. The loss lies between the tree and the first global
route. The worst ends are ``fr_data`` bits whose registers the tree clocks 51 to 57 ps before the
reference and whose delay cells add up to 280 ps at SS.

Edge pins in the abstract
-------------------------

The router's 20 M6 markers and the 120 M5 end-of-line markers at sign-off have one cause. The
abstract merges the tile's shapes into wide obstructions, which cover the edge pins and the pins'
own wires. On the east edge a single M6 obstruction (x 61.7 to 62.1 um, y 7.36 to 11.936 um) covers
25 pins, and wide-metal spacing (0.072 um) applies to it. On the south edge each pin's own M5 wire
sits in the obstruction, so a wire that ends on the pin meets an end-of-line keep-out against its own
net. A detailed abstract (``-bloat_factor 0``) has exact shapes. Replacing the merged obstruction
around each edge pin by the exact shapes of other nets was written, but our script took over 15
minutes on the detailed abstract, so it was not put into the views.

Result
------

Every item of the partial sign-off stays as run 014 left it, since the layout is unchanged:

==================================  ========================================================
item                                state
==================================  ========================================================
setup SS, func and capture          -27.5 and -23.0 ps, port paths (open)
hold FF                             -1.9 ps behind ``fr_valid``, -0.6 ps on a ``scan_in`` head
select of the tile clock muxes      slew up to 849 ps (open)
ports without a buffer              37 (open)
M5 end-of-line, M6 spacing          120 and 20 markers (open)
==================================  ========================================================

The grid-only drop on the die of the tile of run 012 (``make ldpc_top-ir``), at 1.25 times the
planned power and 0.7 V:

.. code-block:: text

   ir: 56.3 mW a tile, 75.0 mW over 12410 taps, 525.4 mW in all at 0.70 V
   ir: VDD worst drop 11.49 mV, 1.642% of 0.70 V
   ir: VSS worst drop 12.29 mV, 1.755% of 0.70 V

Both rails stay inside the top's share of 2.0%, with less room than on the die of run 005 (1.279% and
1.291%).

Equivalence of the routed netlist of run 014 (the make target's own commands, run on the existing
``6_final``, since the target would rebuild the layout first) does not pass:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate clone_10_slice_0__u_input_stage1_u_clock_gate_u_cell, ... and 252 more
   diagnosis: 509 registers have no partner
   Verdict: INCONCLUSIVE (exit 2)

The placed netlist, before the tree, passed in 71 s. The gate copies that the tree builder makes have no
partner in the RTL, so the checker needs them named as copies of their originals (or merged back in
the netlist it reads) before the routed top can be proven.

Not checked
-----------

The trimmed abstract was never routed, and neither flow change reached detailed routing or sign-off.
Why the committed scripts lose 25 ps between the tree and the global route against run 014 is not
known.
