source [file join [file dirname [info script]] common.tcl]

set view $::env(FLOW_VIEW)
set output $::env(FLOW_OUTPUT)

if {$view eq "netlist"} {
    # NETLIST WITH PHYSICAL CELLS
    # Taps, fill and decaps stay in, and every instance has its supply pins, as LVS reads the layout.
    read_platform SS
    read_db [file join $flow_build $flow_input.odb]
    write_verilog -include_pwr_gnd $output
} else {
    # CONSTRAINTS OF ONE MODE
    # Read as sign-off reads them, on the extracted tree, but with all three corners in one session, so
    # that each port budget refers to the one register nearest the mean arrival at every corner.
    set ::SIGNOFF_MODE $view
    set clock_tree_built 1
    set corners {SS TT FF}
    load_stage $corners [file join $flow_build $flow_input.spef]
    write_sdc $output

    # The writer names the library of each driving cell, the slow corner's here. The name goes, so that
    # the cell binds to the library of whichever corner reads the file.
    set file [open $output]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set file [open $output w]
    puts -nonewline $file $text
    close $file

    # CLOCK ARRIVAL
    # Latency of each clock's rising edge, midway between early and late, at the registers that the
    # port budgets count from: their mean, and the reference register that the written file names in
    # its place.
    proc edge_latency {pin clock corner} {
        set head "([get_name $clock] ^) r "
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no rising arrival of [get_name $clock] at [get_full_name $pin] at $corner"
        }
        expr {($early + $late) / 2 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
    }

    # A clock that reaches no register of the level (a tile's shift phase at the top) has no budget.
    set out [open [file join $flow_reports handoff_$view.clocks] w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set budget [at_mean_arrival $name]
        if {![dict exists $budget -reference_pin]} {
            puts $out [format "%-8s %-11s no registers" $view $name]
            continue
        }
        set reference [dict get $budget -reference_pin]
        foreach corner $corners {
            set mean [mean_clock_arrival $name $corner]
            set offset [expr {[edge_latency $reference $clock $corner] - $mean}]
            puts $out [format "%-8s %-11s %-3s %7.1f %6.1f  %s" $view $name $corner $mean $offset \
                [get_full_name $reference]]
        }
    }
    close $out

    # SLACK
    # Worst slack at each corner, which a session on the written file must repeat.
    set out [open [file join $flow_reports handoff_$view.slack] w]
    foreach corner $corners {
        puts $out [format "%s setup %.2f hold %.2f" $corner [worst_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    close $out
    puts "handoff: $view constraints written to $output"
}
