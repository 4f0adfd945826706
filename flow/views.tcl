source [file join [file dirname [info script]] common.tcl]

set view $::env(FLOW_VIEW)
set output $::env(FLOW_OUTPUT)

if {$view eq "lef"} {
    # ABSTRACT
    # The routing blockages of the database only keep the block's own router out of the reserved
    # bands; they go first, so that the abstract leaves those tracks open to the parent.
    read_platform SS
    read_db [file join $flow_build $flow_input.odb]
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $output
} else {
    # TIMING MODEL
    # One corner a session, so that each view gets its own clock-to-output, and no driver at the inputs.
    set ::abstract_view 1
    read_platform $view
    read_db [file join $flow_build $flow_input.odb]
    read_constraints
    estimate_parasitics -placement
    write_timing_model -library_name ${flow_level}_$view -cell_name $flow_level $output
}
