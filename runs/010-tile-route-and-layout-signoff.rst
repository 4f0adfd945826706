010: Tile detailed route, views and layout sign-off
===================================================

The tile now runs to a routed database, its GDS and views built from it. Stage ``5_route`` fills
the rows, routes in detail on the global routes that stage ``5_1_global_route`` saved, checks the
result and saves it before extraction, which would drop the router's patches. Stage ``6_final``
checks the routed database again, saves it as ``6_final.odb`` and ``6_final.def`` and extracts
``6_final.spef`` with the platform's rules. Timing is then reported in one session for each mode
and corner, the abstract and each corner's Liberty in a session of their own, and the GDS is merged
with the cells' layouts in KLayout.

Routing
-------

The first fill stopped because it had no filler for the LVT implant: gaps beside LVT cells take
LVT fillers, so the filler list holds both flavours. The detailed route then ended clean in every run.

Its violations fell from 2,826 and 674 to none, with 222,979 um of wire
(``tools/logs/010-tile-detailed-route.txt``).

The kit has no antenna rules, so ``check_antennas`` finds nothing. A missing rule-check report now
stops the stage rather than counting as clean.

Layout sign-off
---------------

The sign-off groups slack, clocks, electrical, placement, routing and grid ran on three layouts:

==========================================  ==============================================
Layout                                      Result
==========================================  ==============================================
first route                                 electrical fails ``port_buffers``: in_start,
                                            in_valid, rst_n and scan_out[7:0] meet logic
                                            directly
ports buffered                              ``port_buffers`` fails on scan_out[7:0] only
scan outputs buffered                       all six groups pass
==========================================  ==============================================

Every port that switches now gets a buffer (``buffer_ports``) before global placement. Stitching
removes the buffers of the scan outputs together with the ties that the RTL puts there, so each
chain's lockup latch now drives a BUFx2 of its own, which drives the port. The scan-chain target
check follows buffers, so the chains still read as wired in order.

Figures
-------

==================================  ==============  ==============
Figure (routed, extracted)          flow            sign-off
==================================  ==============  ==============
Setup WNS, SS, func and capture     +22.2 ps        +29.4 ps
Hold, FF                            +11.2 ps        +10.6 ps
Setup WNS, SS, shift                +398.1 ps       +429.4 ps
Hold, FF, shift                     +6.6 ps         +10.6 ps
Skew SS / TT / FF                   19.4 / 16.1 /   23.2 (worst)
                                    14.6 ps
Port registers from the mean        (not measured)  14.8 ps, bar 33.9 ps
Clock-pin slew at TT                43.0 ps         42.1 ps
Router violations                   0               0
Cell area, no fill                  4,513.8 um²     4,473.2 um²
Utilization                         58.6%           58.6%
==================================  ==============  ==============

The flow counts taps in its cell area and sign-off does not. Static drop at the planned 55 mW is
0.520% on VDD and 0.566% on VSS against 0.8%.

The GDS holds 93 cell masters under ``ldpc_tile``. Left without the LVT layouts, the merge stops
with ``no layout for 48 cells``, which is how its check was seen to fail. The abstract leaves all
16 bands open; with the band blockages kept in the database its check stops with ``abstract shape
on M6 at y 0.064 to 127.584 lies in a reserved band``.

Open: the routed utilization is 58.6%, below the 62% (within 2 points) that the floorplan target
check asks of a routed tile. The outline was sized for 16% growth from synthesis to routing, and
the tile grew 10.9%.
