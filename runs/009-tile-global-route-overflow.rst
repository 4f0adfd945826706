009: Tile global route without overflow
=======================================

The new stage ``5_1_global_route`` routes globally on M2 to M6 (clock trunks on M4 to M6), times the
design on those routes, repairs setup and hold at both corners, places the new cells and routes again
where they changed. Detailed routing starts only if that last route has no overflow and the worst
setup slack is at least -10 ps.

Where it overflowed
-------------------

The first routes overflowed by one track on two to four gcell edges against the adjusted capacity
(25% held back on every layer), each with free tracks left.

Layer usage was 24.9% on M2, 52.7% on M3, 42.4% on M4, 47.9% on M5 and 34.3% on M6. The router named
its tightest area, (4.6, 34.2) to (6.8, 36.5) um, at 105% of what detailed routing can fill, and one
gcell at (6.84, 94.05) to (7.41, 94.62) um with a usage of 16 on a capacity of 15
(``tools/logs/009-tile-global-route.txt``).

The vertical layers bind, since the rotators move bits between bit slices, which are stacked along
the height. The edges lay near the west pins, in or beside a band, and in the gcell columns under
an M5 strap pair, where 15 tracks are left of 21. Placement had aimed at exactly the adjusted
capacity, and everything added after it (port buffers, the tree, about 800 hold cells and the
repairs, 4% of the cells) landed in those places.

Fixes
-----

- Global placement is routability-driven and aims at 90% of the adjusted capacity, to leave room for
  the cells that come after it.
- The port buffers (run 010) go in before global placement, so that the placer sees them. Put in
  after it, they took the placed overflow from 0 to 2.
- The hold cells at the input ports fell from 1,475 to 826 with the delay cells (run 008).

We also found that the router keeps the congestion markers of a route in the database and writes
them into the report of any later route that finds none.

The router warns that this global route stored no congestion markers, and that the one marker of
category "Global route" in its congestion report comes from an earlier route
(``tools/logs/009-tile-congestion-markers.txt``).

So the counts after repair in the runs below that are marked "stale" repeat the first route's
markers, and the gate stopped each of the later ones. The markers are now cleared before every route,
and the first route writes a report of its own.

While we still read the stale counts as real, we moved each VSS M5 strap half a pitch (1.296 um) from
its VDD strap. A pair takes 6 of the 21 vertical tracks of the gcell column under it; split, each
strap takes 3 in a column of its own, so the tightest columns keep 18. With the markers cleared both
layouts route without overflow after repair. One draw each does not tell them apart (the split one
placed with 2 overflowed edges, the pairs with 0, and routed with 11.2 ps of hold at FF against
4.4 ps), so we kept the split straps, which sign-off has passed.

=================================================  ==========  ===========  =============
Run                                                placed      first route  after repair
=================================================  ==========  ===========  =============
timing-driven placement                            2           4            3
routability-driven, aim 100%                       1           2            2 (stale)
routability-driven, aim 90%                        0           (none)       0
port buffers after placement                       2           3            3 (stale)
port buffers after placement, delay cells          2           1            1 (stale)
port buffers before placement                      0           (none)       0
scan output buffers added                          0           1            1 (stale)
VSS straps moved half a pitch                      2           1            0
straps in pairs again (trial)                      0           1            0
=================================================  ==========  ===========  =============

The placed counts come from a separate route of each placement and were never stale. Every run that
reached detailed routing ended with no violation, in 3 to 7 s.

Timing at global route, in the final flow:

=======================  ============  ============
Figure                   first route   after repair
=======================  ============  ============
WNS SS                   -3.9 ps       +18.5 ps
TNS SS                   -7.6 ps       0
Hold FF                  +1.2 ps       +5.6 ps
Skew SS / FF             23.5 / 19.0   23.5 / 19.0
Utilization              58.1%         58.2%
=======================  ============  ============

Not checked: whether the 25% held back on each layer is more than the detailed router needs; it
finished with no violation in every run, which suggests it is.
