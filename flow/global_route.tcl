source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage $repair_corners placement

set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set_global_routing_layer_adjustment $routing_layers_signal $routing_adjustment

# GLOBAL ROUTE
# Each route writes a report of its own, which the router leaves out where nothing overflows.
clear_congestion_markers
set first_congestion [file join $flow_reports $flow_output.unrepaired.congestion.rpt]
set congestion [file join $flow_reports $flow_output.congestion.rpt]
file delete $first_congestion $congestion
flow_hook global_route
global_route -allow_congestion -congestion_report_file $first_congestion
estimate_parasitics -global_routing
report_stage [dict create overflow [overflow_count $first_congestion]] $flow_output.unrepaired

# TIMING REPAIR
# Repaired on the wires of the global route, which are then routed again where cells changed.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
hold_repair
detailed_placement
check_placement
clear_congestion_markers
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
set overflow [overflow_count $congestion]
report_stage [dict create overflow $overflow]
save_stage

# GATE
# Detailed routing starts only from a route without overflow and with timing nearly met. The first
# route may overflow where repair then changes cells.
if {$overflow > 0} {
    error "global route overflows by $overflow tracks"
}
if {[worst_slack -max] < $route_slack_floor} {
    error "setup slack [worst_slack -max] ps is below $route_slack_floor ps at global route"
}
