# Flat timing across the hierarchy: the top's final netlist with each tile bound to the tile's final
# netlist, both with their extracted parasitics, timed in one mode at one corner with the constraints
# given (the top's hand-off constraints of the mode, or the top's own). Setup, hold and the skew of
# clk over every register of both levels, read pin by pin.

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set skew_limit_ps $::env(CHECK_SKEW_LIMIT_PS)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design ldpc_top

# PARASITICS
read_spef $::env(CHECK_TOP_SPEF)
set tiles [get_cells -filter "ref_name == ldpc_tile" *]
if {[llength $tiles] != 8} {
    puts "FLAT TIMING FAIL: [llength $tiles] tiles linked, not 8"
    exit 1
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
}

# EXCEPTIONS AT TILE PINS
# Read flat, a tile pin is hierarchical and no path starts or ends there, so an exception of the top's
# that names one under -from or -to would match nothing. Each such pin is handed on as the first or
# last -through instead, which matches the same paths carried on into the tile.
proc tile_pin {object} {
    expr {[catch {sta::object_type $object} type] == 0 && $type eq "Pin" && [get_property $object is_hierarchical]}
}

proc split_tile_pins {objects} {
    set pins {}
    set others {}
    foreach object $objects {
        if {[tile_pin $object]} {
            lappend pins $object
        } else {
            lappend others $object
        }
    }
    list $pins $others
}

proc tile_pin_exception {command args} {
    set options {}
    set throughs {}
    set from {}
    set to {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -from { set from [lindex $args [incr i]] }
            -to { set to [lindex $args [incr i]] }
            -through { lappend throughs -through [lindex $args [incr i]] }
            default {
                if {[string match -*_from $word] || [string match -*_to $word] || [string match -*_through $word]} {
                    error "flat timing: $command $word is not mapped onto tile pins"
                }
                lappend options $word
            }
        }
    }

    lassign [split_tile_pins $from] from_pins from_others
    lassign [split_tile_pins $to] to_pins to_others
    set starts {}
    if {![llength $from]} {
        lappend starts {}
    }
    if {[llength $from_others]} {
        lappend starts [list -from $from_others]
    }
    if {[llength $from_pins]} {
        lappend starts [list -through $from_pins]
        incr ::tile_pins_mapped [llength $from_pins]
    }
    set ends {}
    if {![llength $to]} {
        lappend ends {}
    }
    if {[llength $to_others]} {
        lappend ends [list -to $to_others]
    }
    if {[llength $to_pins]} {
        lappend ends [list -through $to_pins]
        incr ::tile_pins_mapped [llength $to_pins]
    }
    foreach start $starts {
        foreach end $ends {
            sta::$command {*}$options {*}$start {*}$throughs {*}$end
        }
    }
}

set tile_pins_mapped 0
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command {}
    proc $command {args} "tile_pin_exception $command {*}\$args"
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "flat $mode $corner: $tile_pins_mapped tile pins moved from -from or -to into -through"

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set report [file join $::env(CHECK_OUT) flat.$mode.$corner]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report.hold.txt

# SKEW ACROSS THE HIERARCHY
# The core clock's registers: every flop and latch of the tiles and of the top, but the register
# slave's on hclk. Clock gates belong to the tree. The derates come off, so that only the trees count.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set latest {}
set earliest {}
set sinks 0
set tile_sinks 0
if {$mode ne "shift"} {
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_ahb.* $name]} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late $name]
        }
        if {$earliest eq "" || $early < [lindex $earliest 0]} {
            set earliest [list $early $name]
        }
        incr sinks
        if {[string match slice*u_tile/* $name]} {
            incr tile_sinks
        }
    }
}

set failures {}
if {$setup < 0} {
    lappend failures [format "setup %.1f ps" $setup]
}
if {$hold < 0} {
    lappend failures [format "hold %.1f ps" $hold]
}
if {$mode eq "shift"} {
    set skew_text "skew not judged in shift"
} else {
    if {$tile_sinks == 0 || $sinks == $tile_sinks} {
        lappend failures "registers of both levels were not all reached ($sinks sinks, $tile_sinks in tiles)"
        set skew 0
    } else {
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    }
    if {$skew > $skew_limit_ps} {
        lappend failures [format "skew %.1f ps" $skew]
    }
    set skew_text [format "skew %.1f ps over %d sinks (%d in tiles), %.1f ps at %s to %.1f ps at %s" \
        $skew $sinks $tile_sinks [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
}
puts [format "flat %s %s: setup %.1f ps, hold %.1f ps, %s" $mode $corner $setup $hold $skew_text]
if {[llength $failures]} {
    puts "FLAT TIMING FAIL $mode $corner: [join $failures {, }]"
    exit 1
}
puts "FLAT TIMING PASS $mode $corner"
