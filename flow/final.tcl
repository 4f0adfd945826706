source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage $repair_corners

# CHECKS
# The routed database is checked again as it is handed on: placement, antennas and the router's markers.
check_placement
set antennas [check_antennas -report_file [file join $flow_reports $flow_output.antenna.rpt]]
set violations [drc_count [file join $flow_reports $flow_input.drc.rpt]]

# FINAL DATABASE
# Saved before extraction, which drops the router's patches from the database.
save_stage

# PARASITICS
# One extraction serves every corner, since the kit has one set of rules.
set spef [extract_stage]
read_constraints $spef

report_clock_skew -digits 1 > [file join $flow_reports $flow_output.skew.txt]
report_stage [dict create drc $violations antennas $antennas]
