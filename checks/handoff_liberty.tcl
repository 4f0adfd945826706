# Port arcs of the top at one corner, measured either flat, on both levels' hand-off netlists and
# parasitics, or on the top's timing view alone, instantiated in a wrapper as the chip would use it.
# Both are timed in the functional mode with no driving cell, no uncertainty and the block's derates
# on cell and net delays. Each sampled input gets its setup and hold margin against its clock and each
# sampled output its late and early arrival after its clock's edge, for both data edges, at each slew.

set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set output $::env(CHECK_OUTPUT)

proc fail {message} {
    puts "HANDOFF LIBERTY FAIL: $message"
    exit 1
}

if {$view eq "flat"} {
    # FLAT
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_TILE_NETLIST)
    read_verilog $::env(CHECK_TOP_NETLIST)
    link_design ldpc_top

    read_spef $::env(CHECK_TOP_SPEF)
    set tiles [get_cells -filter "ref_name == ldpc_tile" *]
    if {[llength $tiles] != 8} {
        fail "[llength $tiles] tiles linked, not 8"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
    }

    # Every driver with a load takes its parasitics from the hand-off files. An output whose net has
    # no load (a full adder's unused carry) has no wire to extract.
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    set unloaded 0
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
        # An input port that nothing reads (haddr[0], for one) drives a net without a load.
        set pin [get_pins -quiet $name]
        set loads_needed 2
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
            set loads_needed 1
        }
        if {![llength $pin]} {
            fail "unread line in the annotation report: $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] >= $loads_needed} {
            incr unannotated
        } else {
            incr unloaded
        }
    }
    if {$unannotated} {
        fail "$unannotated drivers with loads have no parasitics"
    }
    puts "flat $corner: every driver with a load has parasitics ($unloaded unloaded outputs have none)"

    # The model writer leaves out every exception that names -to or -through, so they go here too.
    set exceptions_left_out 0
    set exceptions_kept 0
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
        rename $command {}
        proc $command {args} [string map [list COMMAND $command] {
            if {[lsearch -regexp $args {^-(rise_|fall_)?(to|through)$}] >= 0} {
                incr ::exceptions_left_out
                return
            }
            incr ::exceptions_kept
            sta::COMMAND {*}$args
        }]
    }
    set ::SIGNOFF_MODE func
    set ::abstract_view 1
    set clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    puts "flat $corner: $exceptions_left_out exceptions left out, $exceptions_kept kept"
} else {
    # VIEW
    # The wrapper takes the top netlist's port declarations and connects each port to the view by name.
    # Its clocks are those of the flat measurement, and the derates the block's own.
    set netlist [open $::env(CHECK_TOP_NETLIST)]
    set ports {}
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*wire\s} $line] || [regexp {^\s*\w+\s+\S+\s*\(\s*$} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range$name;"
        }
    }
    close $netlist
    if {[llength $ports] < 2} {
        fail "no port declarations read from $::env(CHECK_TOP_NETLIST)"
    }
    set wrapper [file rootname $output].wrapper.v
    set file [open $wrapper w]
    puts $file "module handoff_view ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  ldpc_top u_view ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
    puts $file "endmodule"
    close $file

    read_liberty $::env(CHECK_VIEW_LIB)
    read_verilog $wrapper
    link_design handoff_view

    set clocks 0
    set flat [open $::env(CHECK_FLAT)]
    foreach line [split [read $flat] \n] {
        if {[regexp {^# clock (\S+) (\S+) (\S+) (\S+)$} $line -> name period rise fall]} {
            create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports $name]
            incr clocks
        }
    }
    close $flat
    if {!$clocks} {
        fail "no clocks in $::env(CHECK_FLAT)"
    }
    set_propagated_clock [all_clocks]
    set derate $::env(CHECK_DERATE)
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early [expr {1.0 - $derate}] $kind
        set_timing_derate -late [expr {1.0 + $derate}] $kind
    }
}
set_clock_uncertainty 0 [all_clocks]
set_load $::env(CHECK_LOAD) [all_outputs]

# SAMPLE
set inputs {}
foreach entry $::env(CHECK_INPUTS) {
    lassign [split $entry :] name clock
    set port [get_ports -quiet $name]
    if {![llength $port] || ![llength [get_clocks -quiet $clock]]} {
        fail "no input $name or clock $clock"
    }
    set_input_delay 0 -clock $clock $port
    lappend inputs $name $clock
}
set outputs {}
foreach entry $::env(CHECK_OUTPUTS) {
    lassign [split $entry :] name clock
    set port [get_ports -quiet $name]
    if {![llength $port] || ![llength [get_clocks -quiet $clock]]} {
        fail "no output $name or clock $clock"
    }
    set_output_delay 0 -clock $clock $port
    lappend outputs $name $clock
}

# The worst path of a search in ps, or none. An edge without a path in one measurement must have none
# in the other (a reset input has only the edge that releases it).
proc worst {property args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return none
    }
    get_property [lindex $paths 0] $property
}

proc value {number} {
    expr {$number eq "none" ? "none" : [format %.3f $number]}
}

# Flat, the checks are at the data and asynchronous pins of the registers on each clock's rising edge;
# the view has them at its own input pins.
set ends {}
foreach {name clock} $inputs {
    if {[dict exists $ends $clock]} continue
    if {$view eq "flat"} {
        dict set ends $clock [concat [all_registers -rise_clock $clock -data_pins] \
            [all_registers -rise_clock $clock -async_pins]]
    } else {
        dict set ends $clock [get_pins -of_objects [get_cells u_view] -filter "direction == input"]
    }
}

# MEASUREMENT
# A setup or hold margin is what the data needs before or after the clock edge at the port: the period
# less the setup slack, and the hold slack negated. An output's delay is its arrival after the edge.
set out [open $output.part w]
foreach clock [all_clocks] {
    lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
    puts $out "# clock [get_name $clock] [get_property $clock period] $rise $fall"
}
foreach slew $::env(CHECK_SLEWS) {
    set_input_transition $slew [all_inputs]
    foreach {name clock} $inputs {
        set period [get_property [get_clocks $clock] period]
        set to [dict get $ends $clock]
        foreach edge {rise fall} {
            set setup [worst slack -${edge}_from [get_ports $name] -to $to -path_delay max]
            set hold [worst slack -${edge}_from [get_ports $name] -to $to -path_delay min]
            if {$setup ne "none"} {
                set setup [expr {$period - $setup}]
            }
            if {$hold ne "none"} {
                set hold [expr {-$hold}]
            }
            puts $out "setup $name $clock $edge $slew [value $setup]"
            puts $out "hold $name $clock $edge $slew [value $hold]"
        }
    }
    foreach {name clock} $outputs {
        foreach edge {rise fall} {
            set late [worst arrival -rise_from [get_clocks $clock] -${edge}_to [get_ports $name] -path_delay max]
            set early [worst arrival -rise_from [get_clocks $clock] -${edge}_to [get_ports $name] -path_delay min]
            puts $out "late $name $clock $edge $slew [value $late]"
            puts $out "early $name $clock $edge $slew [value $early]"
        }
    }
}
close $out
file rename -force $output.part $output
puts "$view $corner: [expr {[llength $inputs] / 2}] inputs and [expr {[llength $outputs] / 2}] outputs measured"
