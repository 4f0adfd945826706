# FLOORPLAN
set side_pin_layer M6                     ;# west and east edges
set south_pin_layer M5
set lane_width 64                          ;# bits of one lane and of one parity column
set reserved_band_count 4                  ;# M6 bands left to the top's buses
set reserved_band_share [expr {1.0 / 3}]   ;# of the tile's M6 tracks

# SCAN
set scan_chain_count 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_clock_port clk
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_exclude {}

# PLACEMENT
set place_density 0.60
set routing_layers_signal M2-M6
set routing_layers_clock M4-M6
