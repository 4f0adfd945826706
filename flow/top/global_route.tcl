source [file join [file dirname [info script]] .. common.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
source [file join $::env(FLOW_DIR) hierarchy.tcl]
source [file join $::env(FLOW_DIR) routing.tcl]

load_modes placement
set block [ord::get_db_block]

set_top_routing

# GLOBAL ROUTE
# The router writes a congestion report only where something overflows, so each route gets a file of
# its own, and the markers of a route go before the next.
set first_congestion [file join $flow_reports $flow_output.unrepaired.congestion.rpt]
set congestion [file join $flow_reports $flow_output.congestion.rpt]
file delete $first_congestion $congestion
clear_congestion_markers
flow_hook global_route
global_route -allow_congestion -congestion_report_file $first_congestion
estimate_parasitics -global_routing

# TILE BALANCE
# The routes of the top's tree come out longer than their placement estimates, the tiles' clock paths
# less so, so the tiles are balanced again on the routes before the repair.
balance_tiles global_routing [file join $flow_reports $flow_output.tile_balance.txt]

report_stage [dict merge [mode_figures] [dict create overflow [overflow_count $first_congestion]]] \
    $flow_output.unrepaired

# HOLD REPAIR
# Hold alone, with the delay cells. Design and setup repair on these estimates made setup worse, not
# better (-13.0 ps before, -41.6 ps after repair_design and setup repair, -42.6 ps with hold repair too),
# and the routed slack tracks the unrepaired one within a few ps.
global_route -start_incremental
set cells_before_hold [llength [$block getInsts]]
hold_repair_top
set hold_cells_added [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
check_placement
clear_congestion_markers
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

# REPORTS
set spreads {}
set skew_report [open [file join $flow_reports $flow_output.hierarchy.txt] w]
foreach corner $flow_corners {
    lassign [hierarchy_line clk $corner $corner] line spread
    puts $skew_report $line
    dict set spreads hierarchy_skew_${corner}_ps [format %.1f $spread]
}
close $skew_report
set overflow [overflow_count $congestion]
report_stage [dict merge [mode_figures] $spreads [dict create overflow $overflow hold_cells $hold_cells_added]]
save_stage

# GATE
# Detailed routing starts only from a route without overflow and with timing nearly met.
if {$overflow > 0} {
    error "global route overflows by $overflow tracks"
}
if {[worst_slack -max] < $route_slack_floor} {
    error "setup slack [worst_slack -max] ps is below $route_slack_floor ps at global route"
}
