# SCAN
# The tiles carry chains of their own. The reset synchroniser has no scan twin and the retiming flops
# carry the tile chains to scan_out, so neither joins a top chain. Each top chain ends in a lockup
# latch on the top core clock, which the stitching adds in front of the first tile of the scan order.
set scan_chain_count 8
set scan_in_port scan_in
set scan_enable_port scan_en
set scan_exclude {slice*.u_tile u_test_control.u_reset_sync.* u_scan_retime.*}
set scan_first_tile {slice[0].u_tile}
# Named apart from the tile's scan_lockup_cell, which tells the view writer that the level's scan
# outputs leave from lockup latches; the top's leave from the retiming flops.
set lockup_latch_cell DLLx1_ASAP7_75t_R
set lockup_clock_pin u_test_control.u_core_clock_mux.u_mux/Y

# SPARE CELLS
# The six logic functions that the top uses most besides its clock cells, each at its most used size
# and flavour (the hold delay cell among them), BUFx8 for a long wire, the top's scan flop and a tie
# cell.
set spare_logic_cells {
    INVx1_ASAP7_75t_R HB3xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx8_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AND2x2_ASAP7_75t_R AO32x1_ASAP7_75t_L
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_flop_cell DFFHQNx1_ASAP7_75t_R    ;# becomes spare_scan_cell at the scan swap
set spare_scan_cell SDFHx1_ASAP7_75t_R
set spare_clock u_test_control.u_core_clock_mux.u_mux/Y
set spare_pitch 40.0                        ;# um along a strip or channel, at most
set spare_cluster_rows 1
set spare_cluster_count 59
set spare_reach 27.0                        ;# um, 22 along a strip and 15 across the south strip
set spare_reference_cells 50678             ;# placed top of release 1.2, tiles and spares aside
set spare_reference_area 6988.2             ;# um2, the same

# PLACEMENT
set place_density 0.65
# Six sites beside each framer register, about an HB3xp67, held from global placement to the tree
# and given up at global route, where the repair puts the bits' delay cells. Without them the rows
# there were 64% full around the bits and the repair's first pass stopped where it had to move cells
# (run 052); padding the tile parity registers too cost 50 ps of setup at the tree (run 053).
set hold_room_registers {slice*.u_input_stage1.data_q*}
set hold_room_sites 6
set routing_layers_signal M2-M7
set routing_layers_clock M4-M7

# CLOCK TREE
# LVT buffers, as in the tile's tree, so that the tiles' registers keep their place against the
# top's from SS to FF.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tile_row_buffer BUFx16f_ASAP7_75t_L
# Leaf clusters of at most 32 registers within 20 um. The strips are 12 to 20 um wide, and larger
# clusters strung their leaves along them, wire-bound stages that came 15 to 20 ps later at FF than
# at SS against the gated branches.
set clock_cluster_size 32
set clock_cluster_diameter 20.0
# The RTL's gates with more registers than this get copies before the tree is built (cts.tcl).
set clock_gate_copy_above 64
set clock_wire_layer M5
set clock_buffer_stack_reach 1.0           ;# um past a row's last via stack, at most
set clock_skew_target 40.0                 ;# ps at the slow corner
set clock_slew_target 60.0                 ;# ps at the slow corner
# Copies of the RTL's gates, taken by the tree builder alone. The DC gates need 110 ps of enable setup
# at the slow corner against 65 ps for these.
set clock_gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
# A tile's offset from the top's mean can be nearly equal at SS and FF, which one RVT buffer (twice
# as slow at SS) cannot even out: chains of two, and LVT cells, come nearer at both corners.
set tile_balance_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set tile_balance_chain 2                   ;# buffers in series before a tile pin, at most
set tile_balance_tolerance 6.0             ;# ps of tile register offset left alone
set port_register_clock_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Sign-off holds every register on a port path within 5% of the period (33.9 ps) of their mean at each
# corner. A start or valid register's clock buffers may take it this far after the mean at the tree,
# which leaves 9 ps for the routes: two BUFx4 took one 39.3 ps after at SS in the final layout (run 056).
set port_register_skew 25.0                ;# ps
set hold_cell_ratio 3.0                    ;# delay at SS over delay at FF of a hold delay cell

# REPAIR
set repair_corners {SS FF}
set setup_margin 0.0
set hold_margin 5.0
# A port bit's hold delay must fit between a hold bound at FF and a setup bound at SS, about a tenth of
# the tree's latency apart. The first pass offers HB1xp67 beside the large cells, so that a bit with no
# setup left for an HB4xp67 step takes a smaller one: with the large cells alone it stopped at 284 such
# bits in release 1.3 and left the rest to the HB1xp67 pass (run 052). The second pass tops up what the
# first left short. HB2xp67 alone took twice the cells and left more bits short (run 020).
set hold_cell_passes {{HB1xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*} {HB1xp67_ASAP7_75t_*}}
set hold_buffer_percent 40
set hold_barred_cells {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}   ;# kept out of hold repair

# ROUTING
set routing_adjustment 0.25
set band_layer_adjustment 0.0            ;# M6, see routing.tcl
# The framer inputs hold against a reference register with no common clock path, so their delay cells
# sit between a setup and a hold bound about 0.1 of the tree's latency apart from either side. Global
# route reads them 10 to 20 ps slower than extraction does.
# Detailed routing goes on while the port paths into input stage 1 stay open (signoff/pending), and
# stops a run that misses by more than about 7% of the period.
set route_slack_floor -50.0               ;# ps, worst setup slack at global route

# ECO
# Repair on the routed database's extraction, down to a setup margin and up to a hold margin. The
# stage's extraction is sign-off's, and its final timing read sign-off's within 1.4 ps at SS setup and
# 0.2 ps at FF hold (run 033). Read flat, the framer bits count from a tile register, which lies later
# at SS than the top's mean, so their setup keeps 15 ps (run 037). The hold margin covers the 4 ps that
# the nets routed again by the stage lose against their estimates.
set eco_setup_margin 15.0                ;# ps
set eco_hold_margin 7.0                  ;# ps
# Fillers of both flavours, so that every gap takes the implant of the cells beside it.
set filler_cells {}
foreach flavour {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}

# PIN ACCESS
# Distances count inward from the inner end of an edge pin. A pin's wire may change layer only past the
# pin layer's end-of-line keepout, and must have left that layer within pin_reach, the view writer's pin
# halo and shortest piece, so that the hand-off abstract joins all of it to the pin.
set pin_keepout 0.048                      ;# um, forward extension of the keepout on M4 to M6
set pin_reach 0.2                          ;# um
set pin_cut_spacing 0.034                  ;# um, V3 to V6 cut to cut
