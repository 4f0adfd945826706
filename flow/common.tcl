# SESSION
set flow_script_dir [file dirname [file normalize [info script]]]
set flow_level $::env(FLOW_LEVEL)
set flow_build $::env(FLOW_BUILD)
set flow_input $::env(FLOW_INPUT)
set flow_output $::env(FLOW_OUTPUT)
set flow_platform $::env(FLOW_PLATFORM)
set flow_reports [file join $flow_build reports]
file mkdir $flow_reports

set_thread_count $::env(FLOW_THREADS)

foreach settings $::env(FLOW_SETTINGS) {
    source $settings
}

# Settings of the router that have no OpenROAD command stand in a hook of that name, where there is one.
proc flow_hook {name} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# LOADING
# With several corners, each corner's Liberty is read into a corner of its own.
proc read_platform {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib $::env(FLOW_LIBS_$corner) {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Behind the clock tree the clocks are propagated, and the port budgets count from the tree's mean
# arrival, which the constraints find once clock_tree_built is set. The wires are estimated first
# (placement or global_routing) or read from a SPEF file, so that the mean is taken with them.
proc read_constraints {{parasitics {}}} {
    source [file join $::flow_platform setRC.tcl]
    if {[file extension $parasitics] eq ".spef"} {
        read_spef $parasitics
    } elseif {$parasitics ne ""} {
        estimate_parasitics -$parasitics
    }
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
    set_dont_use $::env(FLOW_DONT_USE)
}

proc load_stage {{corners SS} {parasitics {}}} {
    set ::flow_corners $corners
    read_platform $corners
    read_db [file join $::flow_build $::flow_input.odb]
    read_constraints $parasitics
}

# Cells added by the stage take their supply pins from the floorplan's global connections.
proc save_stage {} {
    global_connect
    write_db [file join $::flow_build $::flow_output.odb]
    write_def [file join $::flow_build $::flow_output.def]
}

# PARASITICS
# The saved stage's wires are extracted by the sign-off extractor in a session of its own, since the
# router's own extraction read hold at the fast corner 4.4 ps and setup at the slow one 7.9 ps better
# than sign-off on the same layout (run 033). The result is read back for the stage's reports.
proc extract_stage {} {
    set spef [file join $::flow_build $::flow_output.spef]
    set ::env(EXTRACT_DEF) [file join $::flow_build $::flow_output.def]
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    exec {*}$::env(FLOW_EXTRACT_RUN) [file join $::flow_script_dir extract.tcl] >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "no parasitics written for $::flow_output"
    }
    return $spef
}

# REPAIR
# Hold repair may take the delay cells, which are barred everywhere else. A port path that must hold
# against a minimum input delay of 0 otherwise takes a string of small buffers.
proc hold_repair {} {
    if {[info exists ::hold_cells]} {
        unset_dont_use $::hold_cells
    }
    repair_timing -hold -hold_margin $::hold_margin
    if {[info exists ::hold_cells]} {
        set_dont_use $::hold_cells
    }
}

# REPORTS
# Earliest and latest clock arrival over the flops of a clock at one corner, each taken midway between
# its early and late arrival, as sign-off measures skew. Clock gates and latches are left out.
proc clock_spread {clock corner} {
    set head "($clock ^) r "
    set scene [expr {[llength $::flow_corners] > 1 ? [list -scene $corner] : {}}]
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        error "no arrival of $clock found at $corner"
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Timing, area and utilization of the stage, in a report and in one line of figures for the run table.
# Fillers and decaps count neither as cells nor in the utilization; taps do.
proc report_stage {{extra {}} {stage_name {}}} {
    if {$stage_name eq ""} {
        set stage_name $::flow_output
    }
    set base [file join $::flow_reports $stage_name]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $base.setup.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $base.hold.txt
    report_tns -digits 1 > $base.tns.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.limits.txt
    report_design_area > $base.area.txt
    flow_hook report

    set block [ord::get_db_block]
    set cells 0
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set area [expr {$area / $dbu / $dbu}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

    set figures [dict create \
        wns_ps [format %.1f [worst_slack -max]] \
        tns_ps [format %.1f [total_negative_slack -max]] \
        hold_ps [format %.1f [worst_slack -min]] \
        cell_area_um2 [format %.1f $area] \
        utilization [format %.3f [expr {$area / $core_area}]] \
        cells $cells]
    if {[info exists ::flow_corners] && [llength $::flow_corners] > 1} {
        foreach corner $::flow_corners {
            dict set figures wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
            dict set figures tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]
            dict set figures hold_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
        }
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built && [info exists ::report_clock]} {
        foreach corner $::flow_corners {
            lassign [clock_spread $::report_clock $corner] earliest latest
            dict set figures latency_${corner}_ps [format %.1f $latest]
            dict set figures skew_${corner}_ps [format %.1f [expr {$latest - $earliest}]]
        }
    }
    set figures [dict merge $figures $extra]
    set out [open $base.figures w]
    dict for {name value} $figures {
        puts $out "$name $value"
    }
    close $out
    puts "FIGURES $::flow_level $stage_name $figures"
}

# Markers in a report of the router's rule check, which must exist.
proc drc_count {report_file} {
    if {![file exists $report_file]} {
        error "no rule check report $report_file"
    }
    set report [open $report_file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}

# The router keeps the congestion markers of a route in the database and writes them into the report of
# any later route that finds none, so they go before each new route.
proc clear_congestion_markers {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
}

# Overflowed tracks in the router's congestion report, which it writes only where something overflows.
proc overflow_count {report_file} {
    set overflow 0
    if {[file exists $report_file]} {
        set report [open $report_file]
        foreach line [split [read $report] \n] {
            if {[regexp {congestion:(\d+)} $line -> tracks]} {
                incr overflow $tracks
            }
        }
        close $report
    }
    return $overflow
}
