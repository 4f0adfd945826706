033: Flow timing on sign-off's extraction
==========================================

On run 032 the flow's final report read the top's hold at FF 4.8 ps and its setup at SS 9.1 ps better
than the sign-off run on the same layout. The ECO stage's hold margin of 5 ps was used up at sign-off
(+0.1 ps on ``fr_data[2424]``).

Cause
-----

Three readings of run 032's layout were compared, each in one session with both corners, as the
flow times:

=====================================================  ============  ===========
parasitics read by the flow's timer                    setup, SS     hold, FF
=====================================================  ============  ===========
the router's own extraction, read once                 +15.6 ps      +4.9 ps
the same, read once for each scene                     +15.6 ps      +4.9 ps
the router's extraction with the kit's via resistance  +15.6 ps      +4.9 ps
sign-off's own extraction of the layout                +7.7 ps       +0.5 ps
sign-off's timing (one corner a session)               +6.5 ps       +0.1 ps
=====================================================  ============  ===========

Reading the SPEF once for every scene and the cut resistance made no difference, since the router's
extractor takes its resistances from the rules file. The gap lies in the extraction itself. On one
net of the worst hold path the router's extraction gave 0.063 fF and sign-off's 0.038 fF with about
the same 76 ohm. What remains once both time the same parasitics, 0.4 ps of hold and 1.2 ps of setup, is
the timer with both corners in one session.

Fix
---

The routed stages (the tile's final stage, the top's route, ECO and final stages) now write their
DEF and have it extracted by OpenROAD's extractor in a session of its own, with the platform's per-cut
via resistance and the platform's rules, as sign-off extracts (``flow/extract.tcl``). The flow's
timer then reads that SPEF. The tile's layout is unchanged bit for bit, and its views follow the new
extraction.

Result
------

Run 033 is the committed flow of run 032 with the new extraction, rebuilt from synthesis (the tile's
views changed, so the top's synthesis and layout changed too). Its final figures against sign-off's
slack check on the same layout (``signoff run signoff/ldpc_top.toml --only slack``):

==================  ===============  ============  ==============  ============
mode and corner     flow, setup      sign-off      flow, hold      sign-off
==================  ===============  ============  ==============  ============
func SS             +13.2 ps         +11.8 ps      +34.1 ps        +33.0 ps
func FF             +139.2 ps        +138.8 ps     +0.9 ps         +0.8 ps
shift SS            +321.6 ps        +320.6 ps     +34.1 ps        +34.1 ps
shift FF            +720.0 ps        +718.2 ps     +7.8 ps         +7.0 ps
==================  ===============  ============  ==============  ============

The two agree within 2 ps in every mode at SS and FF. The tile's flow figures agree with its last
sign-off run within 0.4 ps (setup +10.2 against +10.2 ps, hold +5.4 against +5.5 ps).

Run 033's hold at FF is +0.9 ps: with the correlation gone, the ECO stage's 5 ps margin shows as
too little, and repair left 296 endpoints short of it. Run 036 takes that up.
