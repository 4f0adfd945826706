source [file join [file dirname [info script]] .. common.tcl]

read_platform SS
read_verilog [file join $flow_build $flow_input.v]
link_design $flow_level
read_constraints

source [file join $::env(FLOW_DIR) outline.tcl]
source [file join $::env(FLOW_DIR) pins.tcl]
source [file join $::env(FLOW_DIR) pdn.tcl]

save_stage
report_stage
