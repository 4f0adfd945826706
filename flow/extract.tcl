# PARASITICS OF A SAVED STAGE
# Read from the stage's DEF in a session of its own. The technology LEF has no cut resistance, so
# the vias take the platform's per-cut values, in ohms, from its wire settings.
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set rc_file [open [file join $::env(FLOW_PLATFORM) setRC.tcl]]
set rc_text [read $rc_file]
close $rc_file
set cuts 0
foreach {- name kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
    [$tech findLayer $name] setResistance [expr {$kohms * 1000.0}]
    incr cuts
}
if {!$cuts} {
    error "no via resistance in the platform's wire settings"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(FLOW_PLATFORM) rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
