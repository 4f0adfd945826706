source [file join [file dirname [info script]] .. common.tcl]

# The spliced DEF, which holds every released wire but the cut-back branches and adds the joins, becomes
# the ECO's database.
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# RULE CHECK
# The router's check of the whole tile, which routes nothing.
set drc_report [file join $flow_reports $flow_output.drc.rpt]
detailed_route -check_only -output_drc $drc_report -verbose 1
set violations [drc_count $drc_report]
puts "ECO: $violations markers in the whole tile"

write_db [file join $flow_build $flow_output.odb]
write_def [file join $flow_build $flow_output.def]
