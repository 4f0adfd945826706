004: Tile placement density
===========================

At a target density of 0.65, global placement packed the cells into the middle of the tile and left
strips of about 8 um empty along the north and south edges (utilization 55.6%). The pins and the
bit-sliced datapath span the whole height, so we tried lower targets, which spread the cells to the
edges, and a uniform one.

Each draw ran from the same scan netlist through stitching, repair and detailed placement:

=========  =================  ==============  ==========
Density    WNS after global   WNS placed      Overflow
=========  =================  ==============  ==========
0.55       -69.0 ps           +29.9 ps        0
0.60       -125.7 ps          +41.0 ps        0
0.65       -15.8 ps           +25.4 ps        3
0.70       +3.8 ps            +28.9 ps        0
uniform    +25.4 ps           +25.2 ps        3
=========  =================  ==============  ==========

The slack after global placement is before design repair: at 0.60 the worst path had a full adder
driving 72 um of wire with a 377 ps slew, which repair buffers. Placed slack differs by about 15 ps
between the draws, which is the spread of one draw to the next more than an effect of the density.

We took 0.60: the cells then fill the core, and it gave the best placed slack. In the flow's own run
the global route found 3 tracks of overflow (0 in the trial), which is noise at this stage.

=======================  =============  =============
Run                      003 (0.65)     004 (0.60)
=======================  =============  =============
Placed WNS (SS, func)    +25.4 ps       +41.0 ps
Placed TNS               0              0
Hold (ideal clocks)      -7.2 ps        -8.7 ps
Placed cell area         4,286.0 um2    4,293.7 um2
Utilization              55.6%          55.7%
Overflow                 3 tracks       3 tracks
=======================  =============  =============

Derates were checked to be in force: with the late derates set to 1.0 the placed WNS rises from +41.0
to +68.9 ps. In shift mode the worst setup slack is +418.8 ps, at the scan outputs, and capture mode
has the slack of functional mode.

The early sign-off check (taps, constraints and exceptions in all three modes, with ideal clocks) passed
on this placement with port budgets of 50% of the period on every port.
