run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization,cells,note
001,2026-12-25,94e9c18,ldpc_tile,synth,-17.0,,,,,3543.5,,23671,draft tile RTL at P = 5 before its first commit; slack is the synthesis estimate of the layout
001,2026-12-25,94e9c18,ldpc_tile,place,39.2,0.0,-7.3,,,4049.5,0.558,27121,outline 61.992 x 123.93 um sized from this synthesis; ideal clocks
002,2026-12-25,1d7345c,ldpc_tile,synth,-16.0,,,,,3760.4,,25058,committed tile RTL at P = 6; slack is the synthesis estimate of the layout
002,2026-12-25,1d7345c,ldpc_tile,place,21.3,0.0,-9.1,,,4300.9,0.593,28379,P = 6 netlist in the P = 5 outline; too full for 62% after routing
003,2026-12-25,1d7345c,ldpc_tile,place,25.4,0.0,-7.2,3,,4286.0,0.556,28461,outline 63.828 x 127.71 um from the P = 6 synthesis; density 0.65
004,2026-12-25,1d7345c,ldpc_tile,place,41.0,0.0,-8.7,3,,4293.7,0.557,28513,global placement density 0.60
005,2026-12-25,4e1c8cc,ldpc_top,ir_grid,,,,,,,,,grid-only static drop at 1.25 times the planned power and 0.7 V: VDD 1.279% and VSS 1.291% against the top's 2.0%
006,2026-12-25,4e1c8cc,ldpc_top,synth,-22.3,,,,,4233.8,,25403,tile as a black box by its timing view; area and cells are the top's own; slack is the synthesis estimate of the layout
006,2026-12-25,4e1c8cc,ldpc_top,place,37.7,0.0,-7.0,0,,72126.6,0.696,47610,die 179.712 x 576.72 um; area and utilization include the eight tiles (65211.2 um2) and cells include the taps; func mode with ideal clocks
007,2026-12-25,78ef95c,ldpc_tile,place,31.9,0.0,-8.5,2,,4308.8,0.559,28568,uncommitted flow; 16 M6 bands of 42 tracks and a strap pair in each gap; M5 straps 0.12 um every 2.592 um; drop at 55 mW 0.48% VDD and 0.45% VSS after the tree
008,2026-12-25,78ef95c,ldpc_tile,cts,13.8,0.0,9.3,,,4465.8,0.579,30002,uncommitted flow; first tree; SS and FF repaired together; 1475 hold buffers mostly on in_data; skew 7.6 ps SS and 10.2 ps FF
008,2026-12-25,acea42c,ldpc_tile,cts,23.7,0.0,6.2,,,4467.9,0.580,30301,uncommitted flow; HB3 and HB4 delay cells for hold repair alone; 826 hold cells; skew 14.8 ps SS and 12.8 ps FF
009,2026-12-25,acea42c,ldpc_tile,global_route,12.8,0.0,12.9,0,,4513.8,0.586,30532,uncommitted flow; after repair; first route -3.9 ps SS with 1 edge over; routability-driven placement at 90%; port buffers before placement
010,2026-12-25,acea42c,ldpc_tile,route,22.2,0.0,11.2,0,0,4513.8,0.586,30532,uncommitted flow; extracted; SS setup and FF hold; skew 19.4 ps SS 16.1 TT 14.6 FF; clock slew 43.0 ps at TT; shift +398.1 ps setup and +6.6 ps hold
010,2026-12-25,acea42c,ldpc_tile,final,22.2,0.0,11.2,0,0,4513.8,0.586,30532,uncommitted flow; same layout as route; drop at 55 mW 0.520% VDD and 0.566% VSS; routed utilization under the 62% target
011,2026-12-25,acea42c,ldpc_tile,signoff,29.4,,10.6,,0,4473.2,0.586,29141,uncommitted flow; whole sign-off PASS with 28 checks; the first run failed only record until runs/signoff.csv was recorded; workload power 29.3 mW and drop 0.346%
012,2026-12-25,9fee1cb,ldpc_tile,global_route,12.3,0.0,9.3,1,,4472.0,0.614,30291,uncommitted flow; outline 62.1 x 124.2 um with placement density 0.60; stopped with 1 edge over after repair
012,2026-12-25,9fee1cb,ldpc_tile,global_route,20.1,0.0,9.9,2,,4560.8,0.632,31131,uncommitted flow; trial outline 61.83 x 123.66 um with density 0.64; stopped with 2 edges over after repair
012,2026-12-25,9fee1cb,ldpc_tile,place,34.0,0.0,-9.4,3,,4353.4,0.598,29259,uncommitted flow; outline 62.1 x 124.2 um from the routed growth of run 010; 16 bands of 41 M6 tracks; density 0.64; ideal clocks
012,2026-12-25,9fee1cb,ldpc_tile,cts,6.7,0.0,8.0,,,4447.2,0.611,29897,uncommitted flow; skew 17.3 ps SS and 16.2 ps FF
012,2026-12-25,9fee1cb,ldpc_tile,global_route,8.5,0.0,6.1,0,,4466.8,0.613,30171,uncommitted flow; after repair; first route +5.9 ps SS with 1 edge over
012,2026-12-25,9fee1cb,ldpc_tile,route,7.5,0.0,5.2,0,0,4466.8,0.613,30171,uncommitted flow; extracted; skew 15.6 ps SS 15.2 TT 14.7 FF; clock slew 42.0 ps at TT; shift +396.7 ps setup and +5.4 ps hold
012,2026-12-25,9fee1cb,ldpc_tile,final,7.5,0.0,5.2,0,0,4466.8,0.613,30171,uncommitted flow; same layout as route; drop at 55 mW 0.562% VDD and 0.540% VSS; views give scan_out falling-edge arcs only
012,2026-12-25,9fee1cb,ldpc_tile,signoff,10.2,,5.5,,0,4427.3,0.613,28819,uncommitted flow; whole sign-off PASS; the first run failed only record on the moved figures; recorded once; workload power 29.1 mW and drop 0.388%
013,2026-12-25,771e915,ldpc_top,cts,-40.0,-275.6,1.3,,,69997.9,0.706,62249,uncommitted flow; tile of run 012; SS setup and FF hold over func and shift; shift SS +146.2 ps; register spread across the hierarchy 27.2 ps SS and 31.6 ps FF; 11045 hold cells
014,2026-12-25,771e915,ldpc_top,global_route,-13.8,-176.2,-18.7,0,,70298.1,0.709,65665,uncommitted flow; hold repair alone (design and setup repair took setup from -13.0 to -42.6 ps); 3416 hold cells; spread 55.5 ps SS and 60.6 ps FF
014,2026-12-25,771e915,ldpc_top,route,-25.0,-385.3,-1.2,0,20,70298.1,0.709,65665,uncommitted flow; extracted; 20 M6 spacing markers at the tiles' east-edge pins; 25 s of detailed routing
014,2026-12-25,771e915,ldpc_top,final,-27.5,-387.9,1.2,0,20,70298.1,0.709,65665,uncommitted flow; one session a mode and corner; func SS and FF shown; shift +385.8 ps setup and +1.6 ps hold; capture -23.0 ps; clock slew 46.1 ps at TT; spread 38.4 ps SS 26.3 TT 31.8 FF
015,2026-12-25,88f841f,ldpc_top,global_route,-22.6,-189.8,-27.8,0,,70424.5,0.710,70127,uncommitted flow; buffer_ports on every port after the fences (3120 in and 2608 out); stopped at the -20 ps gate; taken back
015,2026-12-25,88f841f,ldpc_top,global_route,-41.1,-15178.6,-17.8,0,,70249.8,0.709,65691,uncommitted flow; repair_design after the tree for the clock muxes' select; stopped at the gate; taken back
015,2026-12-25,88f841f,ldpc_top,global_route,-39.4,-12918.0,-15.1,0,,70245.4,0.709,65008,committed scripts rebuilt; stopped at the gate where run 014 read -13.8 ps; unrepaired -38.9 ps; tree stage -39.1 ps
016,2026-12-25,HEAD,ldpc_top,final,-67.9,-22545.0,-0.2,0,20,70245.4,0.709,65008,committed flow rebuilt from synthesis; route slack floor -50 ps; run 014 (-27.5 ps) came from stages run by hand and does not repeat; skew across the hierarchy 34.1 ps SS 29.0 ps FF; shift +327.1 ps
017,2026-12-25,3699c0b,ldpc_top,signoff,-22.1,,-1.9,,,8233.6,,53247,whole sign-off on run 014's layout: FAIL on equiv rtl structure crossings routing slack electrical constrained record; power 277.8 mW; drop 1.214%; skew 38.4 ps
018,2026-12-25,1ea413f,ldpc_top,global_route,-22.1,-5078.0,-0.8,0,,70069.2,0.707,63900,input stage 1 ungated with no logic behind the framer pins; stage-1 enable paths gone; framer bits over their setup bound by delay cells sized at the tree stage
019,2026-12-25,1ea413f,ldpc_top,global_route,0.5,0.0,-10.5,0,,70192.6,0.708,65304,uncommitted flow; port hold left to global route; port buffers; select nets repaired; 730 bits short of hold with HB3xp67 and HB4xp67
020,2026-12-25,1ea413f,ldpc_top,global_route,-1.0,-7.3,-21.7,0,,70680.3,0.713,77617,uncommitted flow; HB2xp67 alone for hold; 21659 delay cells; taken back
021,2026-12-25,1ea413f,ldpc_top,global_route,-47.8,-17726.5,0.8,0,,70490.9,0.711,69573,uncommitted flow; tree cells held FIRM through repair; spread 68.2 ps; taken back
022,2026-12-25,1ea413f,ldpc_top,final,-4.3,-40.3,4.8,0,20,70387.0,0.710,69833,uncommitted flow; HB1xp67 second hold pass and ECO stage; the stage with threshold flavour steps reached +0.5 ps and +5.0 ps from the same route
023,2026-12-25,aa397cc,ldpc_top,final,0.5,0.0,4.9,0,20,70396.9,0.710,69833,committed flow rebuilt from synthesis; route -26.1 ps before the ECO stage
024,2026-12-25,784529b,ldpc_top,final,0.1,0.0,7.7,0,20,70394.1,0.710,67297,lockup latches from the stitching; route -50.5 ps before the ECO stage; 2532 trim steps; spread 46.6 ps SS 47.1 ps FF
027,2026-12-25,c2828e4,ldpc_top,final,-37.3,-110.2,1.1,0,0,70127.9,0.707,63676,tile abstract with real M5 and M6 metal and V4 and V5 cuts in a 1 um edge ring; router markers 20 to 0; global route -51.2 ps below the -50 ps gate so that stage was rerun by hand with the floor at -100 ps; skew across the hierarchy 51.4 ps SS 37.5 ps FF; shift +395.6 ps
025,2026-12-25,90a5a87,ldpc_top,final,1.7,0.0,5.0,0,20,70062.5,0.707,64007,uncommitted ECO margin of 10 ps and kept pin buffers; the stage's own hold repair lengthened 24 port paths after the trim; sign-off slack passes on this layout (worst framer bit 4 ps below the flow's figure in run 024)
026,2026-12-25,c2b73eb,ldpc_top,final,9.4,0.0,7.5,0,20,70581.4,0.712,70956,trim again after the ECO stage's hold repair; route -48.9 ps before the stage; whole sign-off run 026: slack electrical equiv rtl drc lvs ir clocks pass
026,2026-12-25,c2b73eb,ldpc_top,signoff,8.7,,5.9,,,,,,whole sign-off: FAIL on exceptions (3 bounds without a reason right above) and levels (tile GDS rebuilt since its sign-off); open routing (132 markers at the tile edge pins) constrained (shift crossings) record
028,2026-12-25,bc399ac,ldpc_top,final,7.8,0.0,6.3,0,0,70291.1,0.709,66245,ring abstract of the tile and bounded shift crossings merged; route +9.8 ps before the ECO stage and no router marker; spread 49.2 ps SS 30.0 ps FF; shift +314.3 ps
029,2026-12-25,93aa2ab,ldpc_top,final,7.8,0.0,6.3,0,0,70291.1,0.709,66245,comments only in the constraints; the same layout as run 028
030,2026-12-25,e169a42,ldpc_top,final,7.8,0.0,6.0,0,0,70277.8,0.709,66059,abstract lays its obstruction only over added pin shapes that touch the far wire; sign-off routing check passes with no marker; spread 49.9 ps SS 32.2 ps FF; flat setup -15.0 ps at SS
031,2026-12-25,e169a42,ldpc_top,final,7.8,0.0,6.0,0,0,70291.5,0.709,66228,uncommitted ECO tile rebalance (six balance buffers removed); spread 32.2 ps SS 32.1 ps FF; flat setup -2.8 ps at SS
032,2026-12-25,c6de9a6,ldpc_top,final,15.6,0.0,4.9,0,0,70257.4,0.709,65643,ECO trim aimed at 15 ps; flat setup +4.8 ps at SS and hold +4.3 ps at FF in func
032,2026-12-25,c6de9a6,ldpc_top,signoff,6.5,,0.1,,0,8193,,,whole sign-off: SIGNOFF PASS (30 checks); power 278.5 mW; drop 1.22% func and 1.19% shift; 0 routing markers
033,2026-12-25,4456532,ldpc_tile,final,10.2,0.0,5.4,,0,4466.8,0.613,30171,tile rebuilt with the sign-off extractor; layout unchanged; setup and hold within 0.4 ps of its sign-off
033,2026-12-25,4456532,ldpc_top,global_route,0.9,0.0,1.8,0,,70354.0,0.710,66373,"routed stages extracted by the sign-off extractor; 15,489 hold cells at global route"
033,2026-12-25,4456532,ldpc_top,final,13.2,0.0,0.9,,0,70398.8,0.710,67018,"sign-off slack on this layout: setup +11.8 ps, hold +0.8 ps; flow within 2 ps in every mode"
034,2026-12-25,4456532,ldpc_top,global_route,4.7,0.0,-13.0,0,,70616.5,0.712,69059,"trial: LVT tree with a BUFx16f root; mean arrival 535 ps SS, 343 ps FF; tiles 46 ps early at FF; rejected"
035,2026-12-25,4456532,ldpc_top,global_route,-36.0,-58.7,1.5,0,,70347.4,0.710,66113,"trial 035a: framer registers 15 ps early, line registers 15 ps late as tree skew; framer valid paths -36 ps; rejected"
035,2026-12-25,4456532,ldpc_top,global_route,-15.7,-2811.4,-30.4,0,,71048.4,0.717,76937,"trial 035b: framer data registers early alone, with the tile lag; tree 165 ps later; stopped"
035,2026-12-25,4456532,ldpc_top,final,11.4,0.0,2.3,,0,70557.1,0.712,70087,"trial 035c: framer data -15 ps, line +5 ps; framer hold cells unchanged; rejected"
035,2026-12-25,4456532,ldpc_top,final,6.2,0.0,-13.8,,0,70588.1,0.712,69022,trial 035d: 035c with the tile lag and run 037 ECO; hold -13.8 ps; rejected
036,2026-12-25,fd6c427,ldpc_top,global_route,0.4,0.0,-3.9,0,,70036.2,0.707,62280,"tiles lag the top's mean 30 ps SS, 12 ps FF; 11,369 hold cells at global route; flat func SS -16.7 ps; rejected"
037,2026-12-25,baa683f,ldpc_top,final,6.7,0.0,3.0,,0,70189.5,0.708,64215,"037a: tile lag, ECO margins 8 and 7 ps and the delay-cell raise (529 steps)"
037,2026-12-25,baa683f,ldpc_top,final,2.5,0.0,2.7,,0,70276.3,0.709,65318,trial 037b: as 037a with ECO margins of 10 ps; worse both sides
037,2026-12-25,4456532,ldpc_top,final,7.9,0.0,4.0,,0,70424.6,0.710,67255,"037c: tiles at the mean, ECO margins 8 and 7 ps, raise; flat func SS -6.7 ps, FF hold -0.0 ps"
037,2026-12-25,9762e4e,ldpc_top,final,13.0,0.0,4.1,,0,70424.4,0.710,67254,"037d: committed flow, ECO margins 15 and 7 ps, raise; 16,408 hold cells; flat func SS -1.1 ps, FF hold -0.0 ps"
037,2026-12-25,9762e4e,ldpc_top,cts,-47.5,,8.4,,,,,,trial 037e: tile clock pins 12 ps earlier as tree skew; tree 78 ps later; stopped at the tree stage
037,2026-12-25,9762e4e,ldpc_top,final,1.0,0.0,3.8,,0,70483.9,0.711,68143,trial 037f: ECO hold margin 9 ps; worse both sides
040,2026-12-25,4236efa,ldpc_top,power,,,,,,,,,make power on the layouts of run 037d: func 277.7 mW 1.214%; shift 102.4 mW 0.424%; sums at 1.25 x 2.00% func 0.66% shift 2.65% phase 0 window (bound)
041,2026-12-26,a3ec58d,ldpc_tile,signoff,10.2,,5.5,,0,4427.3,0.613,28819,"release run from a clean clone: make signoff, SIGNOFF PASS; layout equal to run 012; --release PASS"
041,2026-12-26,a3ec58d,ldpc_top,global_route,0.9,0.0,1.8,0,,70354.0,0.710,66373,"release run: global route of the committed flow, equal to run 037d"
041,2026-12-26,a3ec58d,ldpc_top,final,13.0,0.0,4.1,,0,70424.4,0.710,67254,release run: flow final equal to run 037d bit for bit
041,2026-12-26,a3ec58d,ldpc_top,signoff,11.7,,4.7,,0,8360,,54836,release run: SIGNOFF PASS (28 checks); every own script passes; power 277.7 mW; drop 1.21%
042,2026-12-26,431b7dc,ldpc_tile,final,22.6,0.0,8.7,,0,4453.7,0.612,29924,"LVT clock tree, BUFx24 root, gates sized by the tree step: insertion 194.1 ps mean at SS (250.7); placement equal to run 041"
042,2026-12-26,431b7dc,ldpc_tile,signoff,22.9,,8.6,,0,4414.2,,,"SIGNOFF PASS (27 checks) in the worktree, lock check not run; power 29.00 mW"
043,2026-12-26,bb03bb2,ldpc_top,cts,,,,,,,,,"tree stage trials: 656.0 ps (1.0 flow) to 409.5 ps mean at SS with LVT buffers, clk on the west edge, core mux at half height"
043,2026-12-26,bb03bb2,ldpc_top,final,14.1,0.0,11.4,,0,70341.9,0.710,66932,"043g: rows of tiles on one buffer each, clusters of 32 within 20 um: clk 407.8 ps mean at SS; 15,742 hold delay cells"
044,2026-12-26,b6cbd6a,ldpc_top,global_route,10.8,0.0,5.1,0,,69595.0,0.703,59527,"044i: hold repair at global route alone, padding only ends that miss the margin"
044,2026-12-26,b6cbd6a,ldpc_top,final,15.3,0.0,6.9,,0,69613.1,0.703,59734,"044i: clk 406.8 ps mean at SS; 8,548 hold delay cells (16,376 in run 041)"
045,2026-12-26,a7b9f63,ldpc_top,final,13.2,0.0,1.2,,0,70723.4,0.714,70341,"top rows a row in from the south and north edges with release 1.0's tree: no shape past the outline; design rules PASS"
046,2026-12-26,07613dd,ldpc_top,signoff,15.5,,6.9,,0,7549.0,,47328,"046a, release run from a clean clone: every check passed but routing (4 end-of-line keepout markers at out_parity[189] of tiles 2 and 5)"
046,2026-12-26,1aea9a6,ldpc_top,signoff,15.5,,6.9,,0,7549.0,,47328,"046b: SIGNOFF PASS (29 checks) and every own script; the hand-off stopped in the top's abstract on an ECO routing block"
046,2026-12-26,c7d3b6d,ldpc_tile,signoff,22.9,,8.6,,0,4414.2,0.612,28572,"046c, release 1.1 from a clean clone: SIGNOFF PASS (27 checks); power 29.00 mW"
046,2026-12-26,c7d3b6d,ldpc_top,signoff,15.5,,6.9,,0,7549.0,0.703,47328,"046c, release 1.1: SIGNOFF PASS (29 checks), every own script and hand-off check; clk 406.8 ps mean at SS; 8,548 hold delay cells; power 277.11 mW"
047,2026-12-26,ba23114,ldpc_tile,eco,,,,,0,,,,"047a: the plan's route, changed nets destroyed and routed on M2 to M4 with every other net held: no marker, but the M5/M6 wires of 109 of the 112 nets removed; not taken"
047,2026-12-26,ba23114,ldpc_tile,eco,22.6,0.0,8.7,,143,4453.7,0.612,,"047b: cut back below M5 and join on M2 to M4 (committed); 64 pins, 112 nets, no M5-and-above shape changed; 143 markers in the router's check of the whole tile; amendment check and amended bench pass on the netlist"
047,2026-12-26,ba23114,ldpc_tile,eco,,,,,0,,,,"047c: 047b repaired by the router with every net free: no marker, but 22 more nets moved and the M5/M6 wires of 27 nets changed; not taken"
047,2026-12-26,ba23114,ldpc_tile,signoff,22.8,,8.6,,143,4414.2,,,"047d: the tile sign-off on 047b from the patched copy: 24 checks pass (frozen, goals, equiv, bench, slack among them); routing, drc and lvs fail on the joins (6 shorts), record has no row"
047,2026-12-26,1b05fe2,ldpc_tile,signoff,22.5,,8.7,,0,4414.2,,,"047e: ports on free places, neighbours set free, changed nets routed again below M5: 0 markers on the kit's rules, 158 nets rerouted; sign-off fails electrical (net1691 routed again at twice its wire, 8 pins at 349 ps against 320 ps of slew at SS) and record"
047,2026-12-26,7a6cfc2,ldpc_tile,signoff,22.5,,8.7,,0,4414.2,,,"047f: joins moved at markers instead: 0 markers on the kit's rules, 146 nets rerouted (112 and 34 neighbours), no M5+ or clock change; sign-off passes 27 checks, record has no row yet"
048,2026-12-26,70e353b,ldpc_tile,signoff,22.9,,8.6,,0,4414.2,0.612,28572,"048, release 1.1's tile again in make signoff of release 1.2: SIGNOFF PASS (27 checks)"
048,2026-12-26,70e353b,ldpc_top,signoff,15.5,,6.9,,0,7549.0,0.703,47328,"048, release 1.1's top again: SIGNOFF PASS (29 checks)"
048,2026-12-26,70e353b,ldpc_tile_eco,signoff,22.7,,8.6,,0,4414.2,0.612,28572,"048, release 1.2 tile ECO: SIGNOFF PASS (27 checks); 146 nets rerouted, no cell changed; power 29.03 mW"
048,2026-12-26,70e353b,ldpc_top_eco,signoff,15.5,,6.9,,0,7549.0,0.703,47328,"048, release 1.2 top on the ECO'd tile: SIGNOFF PASS (29 checks), every own script on both levels; power 277.39 mW"
048,2026-12-26,b17ab58,ldpc_top_eco,power,,,,,,,,,"048: make power-eco on release 1.2's layouts: POWER BUDGET PASS, worst 2.731% of 3% (phase 0's window, upper bound); func summed 2.124%; tile 29.03 mW, top 277.39 mW"
049,2026-12-26,c09a4b8,ldpc_tile,signoff,22.9,,8.6,,0,4414.2,0.612,28572,"049, release 1.1's tile rebuilt from an empty build folder at release 1.2's commit: SIGNOFF PASS (28 checks), layout equal to run 048"
049,2026-12-26,c09a4b8,ldpc_top,signoff,15.5,,6.9,,0,7549.0,0.703,47328,"049, release 1.1's top: SIGNOFF PASS (30 checks), every own script, layout equal to run 048"
049,2026-12-26,c09a4b8,ldpc_tile_eco,signoff,22.7,,8.6,,0,4414.2,0.612,28572,"049, release 1.2's ECO'd tile, made alone before its checks after a bus error of two makes on one stage: SIGNOFF PASS (28 checks), netlist equal to run 048"
049,2026-12-26,c09a4b8,ldpc_top_eco,signoff,15.5,,6.9,,0,7549.0,0.703,47328,"049, release 1.2's top: SIGNOFF PASS (30 checks), every own script of the ECO"
050,2026-12-26,447ff23,ldpc_tile,global_route,7.9,0.0,9.5,1,,4505.7,0.619,30390,"amended code table: one track over after repair at global route; the flow stopped"
050,2026-12-26,447ff23,ldpc_tile,global_route,11.4,0.0,,0,,,0.617,,"amended code table, global placement aiming at 85% of the adjusted capacity: no overflow"
050,2026-12-26,21aa4b9,ldpc_tile,global_route,12.0,0.0,8.7,2,,4528.7,0.622,30617,"first merge of amended table, spare cells and pin access, aim 90%: two tracks over"
050,2026-12-26,6295398,ldpc_tile,global_route,14.8,0.0,11.1,0,,,0.624,30634,"release 1.3: aim 85%, no overflow"
050,2026-12-26,6295398,ldpc_tile,final,29.4,0.0,10.1,,0,4541.4,0.624,30634,"release 1.3 tile: 32 spare clusters (448 cells), pin wires on the pin layer to 0.456 um; trial sign-off PASS +29.6 / +10.0 ps"
050,2026-12-26,6295398,ldpc_top,final,14.0,0.0,7.0,,0,70115.0,0.708,71825,"release 1.3 top: 59 spare clusters (531 cells), no landing repair, no marker; 19,585 hold cells at global route"
051,2026-12-26,6295398,ldpc_tile,signoff,29.6,,10.0,,0,4502.0,0.624,29282,"051, release 1.3 from a clean clone and an empty build folder: SIGNOFF PASS (27 checks); power 29.15 mW; cells include 448 spare"
051,2026-12-26,6295398,ldpc_top,signoff,12.0,,6.1,,0,8050.9,0.708,59419,"051, release 1.3: SIGNOFF PASS (29 checks), every own script; power 280.95 mW; 20,089 hold delay cells; cells include 531 spare"
053,2026-12-27,e087199,ldpc_top,final,18.0,0.0,7.1,,0,69725.6,0.704,59441,"top on release 1.3's tile with the fix: 7,585 hold delay cells (7,467 at global route); flow figures"
053,2026-12-27,e087199,ldpc_top,final,18.4,0.0,5.9,,0,69787.6,0.705,59792,"top on release 1.2's tile with the fix: 7,931 hold delay cells; release 1.3's top netlist; not signed off"
054,2026-12-27,924ed86,ldpc_tile,signoff,29.6,,10.0,,0,4502.0,0.624,29282,"054, release 1.4: the tile equal to release 1.3's by hash; SIGNOFF PASS (27 checks); cells include 448 spare"
054,2026-12-27,924ed86,ldpc_top,signoff,18.6,,7.0,,0,7661.5,0.704,47035,"054, release 1.4: SIGNOFF PASS (29 checks), every own script; power 279.77 mW; 7,585 hold delay cells; cells include 531 spare"
055,2026-12-27,eb7e967,ldpc_top,final,4.8,0.0,-104.5,,0,69458.6,0.701,59168,"055: the top's gates on scan_en, before the gate copies: 489 tree buffers, clk at the top's registers 508.0 ps mean at SS at the tree, both hold passes at global route taken back; not signed off"
055,2026-12-27,05de445,ldpc_top,final,15.1,0.0,6.9,,0,69855.1,0.705,59899,"055: with the gate copies: 322 tree buffers, 422.8 ps mean at SS at the tree, 7,684 delay cells at global route; sign-off slack check +14.9 and +6.7 ps"
056,2026-12-27,ec50187,ldpc_top,signoff,14.9,,6.7,,0,7791.0,0.705,47493,"056, first attempt: SIGNOFF FAIL (28 passed; clocks: slice 7's start and valid registers 39.3 ps after the port registers' mean, bound 33.9 ps); cells include 531 spare"
056,2026-12-27,9c2630a,ldpc_tile,signoff,29.6,,10.0,,0,4502.0,0.624,29282,"056, release 1.5: the tile equal to release 1.3's by hash; SIGNOFF PASS (27 checks); cells include 448 spare"
056,2026-12-27,9c2630a,ldpc_top,signoff,14.4,,6.7,,0,7794.8,0.705,47519,"056, release 1.5: SIGNOFF PASS (29 checks), every own script; power 280.75 mW; 8,173 hold delay cells; cells include 531 spare"
