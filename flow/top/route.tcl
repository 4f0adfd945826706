source [file join [file dirname [info script]] .. common.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
source [file join $::env(FLOW_DIR) routing.tcl]

load_modes placement

set_top_routing

# FILLERS
# Filled before detailed routing, so that the router sees their shapes.
filler_placement $filler_cells
check_placement

# DETAILED ROUTE
set drc_report [file join $flow_reports $flow_output.drc.rpt]
flow_hook detailed_route
detailed_route -output_drc $drc_report -verbose 1

# CHECKS
set antennas [check_antennas -report_file [file join $flow_reports $flow_output.antenna.rpt]]
set violations [drc_count $drc_report]
check_placement
save_stage

# TIMING
# On extracted wires, after the database is saved, since extraction drops the router's patches.
set spef [extract_stage]
read_spef $spef
report_stage [dict merge [mode_figures] [dict create drc $violations antennas $antennas]]
