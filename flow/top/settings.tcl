# SCAN
# The tiles carry chains of their own. The reset synchroniser has no scan twin, the lockup latches
# close each top chain, and the retiming flops carry the tile chains to scan_out, so none of them joins
# a top chain.
set scan_chain_count 8
set scan_in_port scan_in
set scan_enable_port scan_en
set scan_exclude {slice*.u_tile u_test_control.u_reset_sync.* scan_path*.u_lockup_latch.* u_scan_retime.*}

# PLACEMENT
set place_density 0.65
set routing_layers_signal M2-M7
set routing_layers_clock M4-M7
