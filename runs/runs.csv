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
