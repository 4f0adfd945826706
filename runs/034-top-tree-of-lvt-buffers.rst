034: Top tree of LVT buffers
============================

The framer bits' hold need at FF carries 5% of early and late derate over the whole of the top's
tree, since a port's reference register shares no credited clock path with the port register (run
035's breakdown). A shorter tree would shrink that term, so run 034 built the top's tree from
BUFx4, BUFx8, BUFx12 and BUFx16f cells of the LVT flavour, with a BUFx16f root, in place of the RVT
BUFx4 to BUFx12 of run 033. The tile, hardened with an RVT tree, was unchanged.

.. code-block:: text

   run 033  clk SS: top 11933 registers 642.1 to 675.7, mean 656.0; ... spread 33.6
            clk FF: top 11933 registers 355.6 to 387.7, mean 366.7; ... spread 32.1
   run 034  clk SS: top 11933 registers 519.0 to 543.9, mean 535.3; ... spread 44.2
            clk FF: top 11933 registers 311.0 to 357.7, mean 343.2; ... spread 60.5

The mean arrival fell by 121 ps at SS but only 24 ps at FF, where the hold need lies. The top's
tree must still reach its registers a tile insertion (235 ps at SS, 130 ps at FF) after the tiles'
clock pins, and the tiles' RVT trees scale between corners unlike the LVT tree above them. At FF the
tiles then came 46 ps before the top's registers, and the paths out of the tiles needed more hold
repair.

===========================  ==============  ==============
figure                       run 033         run 034
===========================  ==============  ==============
mean arrival, SS             656.0 ps        535.3 ps
mean arrival, FF             366.7 ps        343.2 ps
hierarchy spread, FF         32.1 ps         60.5 ps
hold cells, tree stage       3,650           5,407
hold cells, global route     11,839          12,417
hold at global route, FF     +1.8 ps         -13.0 ps
===========================  ==============  ==============

Rejected. An LVT tree pays only if the tile's own tree is rebuilt with it, which re-hardens the tile;
that was not tried. The run stopped at global route.
