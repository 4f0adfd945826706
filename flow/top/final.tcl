source [file join [file dirname [info script]] .. common.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
source [file join $::env(FLOW_DIR) hierarchy.tcl]

set ::flow_corners $repair_corners
read_platform $repair_corners
read_db [file join $flow_build $flow_input.odb]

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

# The constraints follow the extraction, so that the port budgets take the extracted tree's mean, as
# sign-off reads them.
set clock_tree_built 1
read_modes $spef

# REPORTS
set spreads {}
set skew_report [open [file join $flow_reports $flow_output.hierarchy.txt] w]
foreach corner $flow_corners {
    lassign [hierarchy_line clk $corner $corner] line spread
    puts $skew_report $line
    dict set spreads hierarchy_skew_${corner}_ps [format %.1f $spread]
}
close $skew_report
report_stage [dict merge [mode_figures] $spreads [dict create drc $violations antennas $antennas]]
