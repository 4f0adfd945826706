source [file join [file dirname [info script]] common.tcl]

load_stage

# PHYSICAL CELLS
# Taps, fill and decaps have power pins only and no function, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -inline -not [lmap term [$master getMTerms] {$term getSigType}] {[PG]*}]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical [file join $flow_build $flow_output.v]
