# SESSION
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
proc read_platform {corner} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(FLOW_LIBS_$corner) {
        read_liberty $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source [file join $::flow_platform setRC.tcl]
    set_dont_use $::env(FLOW_DONT_USE)
}

proc load_stage {{corner SS}} {
    read_platform $corner
    read_db [file join $::flow_build $::flow_input.odb]
    read_constraints
}

proc save_stage {} {
    write_db [file join $::flow_build $::flow_output.odb]
    write_def [file join $::flow_build $::flow_output.def]
}

# REPORTS
# Timing, area and utilization of the stage, in a report and in one line of figures for the run table.
proc report_stage {{extra {}}} {
    set base [file join $::flow_reports $::flow_output]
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
    set figures [dict merge $figures $extra]
    set out [open $base.figures w]
    dict for {name value} $figures {
        puts $out "$name $value"
    }
    close $out
    puts "FIGURES $::flow_level $::flow_output $figures"
}
