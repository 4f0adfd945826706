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
    set reserved {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend reserved [list [[$box getTechLayer] getName] [$box yMin] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $output

    # Nothing of the abstract may lie in a reserved band on its layer.
    set dbu [$block getDbUnitsPerMicron]
    set lef [open $output]
    set layer ""
    set inside 0
    foreach line [split [read $lef] \n] {
        if {[regexp {^\s*(OBS|PIN)\M} $line]} {
            set inside 1
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$inside && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            foreach band $reserved {
                lassign $band band_layer bottom top
                if {$band_layer eq $layer && $y1 * $dbu > $bottom && $y0 * $dbu < $top} {
                    error "abstract shape on $layer at y $y0 to $y1 lies in a reserved band"
                }
            }
        }
    }
    close $lef
    puts "abstract: [llength $reserved] reserved bands left open"
} else {
    # TIMING MODEL
    # One corner a session, so that each view gets its own clock-to-output, and no driver at the inputs,
    # whose delay would be counted into every arc. A routed source brings its extraction and its tree;
    # a placed one is timed on estimated wires with ideal clocks.
    set ::abstract_view 1
    set spef [file join $flow_build $flow_input.spef]
    if {[file exists $spef]} {
        set clock_tree_built 1
        load_stage $view $spef
    } else {
        load_stage $view placement
    }
    write_timing_model -library_name ${flow_level}_$view -cell_name $flow_level $output
}
