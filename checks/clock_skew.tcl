# Skew of a routed level: the spread of the clock's arrival over every register clock pin, read pin by
# pin from the extracted layout at one corner and mode, with the derates taken off so that only the tree
# counts. Clock gates are part of the tree, not sinks.

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set limit_ps $::env(CHECK_LIMIT_PS)

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# ARRIVALS
set latest {}
set earliest {}
set sinks 0
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        puts "FAIL [get_full_name $pin] has no clock arrival"
        exit 1
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early [get_full_name $pin]]
    }
    incr sinks
}
if {$sinks == 0} {
    puts "FAIL no register clock pin has a clock"
    exit 1
}

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "%s %s %s: %d sinks, arrival %.1f ps (%s) to %.1f ps (%s), skew %.1f ps, limit %.0f ps" \
    $level $mode $corner $sinks [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] \
    $skew $limit_ps]
if {$skew > $limit_ps} {
    puts "CLOCK SKEW FAIL $level $mode $corner"
    exit 1
}
puts "CLOCK SKEW PASS $level $mode $corner"
