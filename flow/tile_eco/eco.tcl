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
# Dead ends, loose patches and rings are the router's notes on wiring, not rules of the kit. Dead ends
# stand where a cut-back branch leaves a piece of frozen M5 or M6 wire, or its landing, without a load.
set file [open $drc_report]
set notes [regexp -all -line {^\s*violation type: (DeadEnd|LoosePatch|Tie)$} [read $file]]
close $file
puts "ECO: $violations markers in the whole tile, [expr {$violations - $notes}] of them on the kit's rules"

write_db [file join $flow_build $flow_output.odb]
write_def [file join $flow_build $flow_output.def]
