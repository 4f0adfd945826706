# CLOCK ARRIVAL ACROSS THE HIERARCHY
# A tile's registers are clocked its own insertion delay after its clock pin. The delay is taken from the
# tile's timing view, midway between its min_clock_tree_path and max_clock_tree_path at the pin's slew,
# and every arrival is taken midway between early and late, as sign-off measures skew.

# Linear lookup in a one-dimensional Liberty table.
proc table_value {index values x} {
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$x <= [lindex $index $i] || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
        }
    }
    return [lindex $values 0]
}

# {min max} tables of the clock pin's rising insertion in the tile view of a corner, read once.
proc tile_insertion_tables {corner} {
    global tile_insertion_cache
    if {[info exists tile_insertion_cache($corner)]} {
        return $tile_insertion_cache($corner)
    }
    set view [lsearch -inline -glob $::env(FLOW_LIBS_$corner) *ldpc_tile_$corner.lib]
    if {$view eq ""} {
        error "no tile timing view among the $corner libraries"
    }
    set file [open $view]
    set templates [dict create]
    set tables [dict create]
    set template ""
    set kind ""
    set table_template ""
    foreach line [split [read $file] \n] {
        if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
            continue
        }
        if {$template ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
            dict set templates $template [split $index ,]
            set template ""
        } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
            set table_template ""
        } elseif {$kind ne "" && [regexp {cell_rise\((\w+)\)} $line -> table_template]} {
            continue
        } elseif {$kind ne "" && $table_template ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
            dict set tables $kind [list [dict get $templates $table_template] [split $values ,]]
            set kind ""
        }
    }
    close $file
    if {![dict exists $tables min] || ![dict exists $tables max]} {
        error "no clock tree path in $view"
    }
    set tile_insertion_cache($corner) $tables
    return $tables
}

proc tile_insertion {corner slew} {
    set tables [tile_insertion_tables $corner]
    set sum 0.0
    foreach kind {min max} {
        set sum [expr {$sum + [table_value {*}[dict get $tables $kind] $slew]}]
    }
    expr {$sum / 2}
}

# Rising arrival of a clock at a pin in a scene (the only one if none is named), midway between early
# and late; empty if none.
proc mid_arrival {pin clock scene} {
    set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text [list report_arrival {*}$scene_option -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Arrival at the top's own registers (no macros and no clock gates) and at each tile's registers, with
# the tile's corner, for one clock in one scene.
proc hierarchy_arrivals {clock scene corner} {
    set top {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
        set time [mid_arrival $pin $clock $scene]
        if {$time ne ""} {
            lappend top $time
        }
    }
    set tiles [dict create]
    foreach pin [get_pins slice*.u_tile/clk] {
        set time [mid_arrival $pin $clock $scene]
        if {$time eq ""} continue
        regexp {slice\\?\[(\d+)\\?\]} [get_full_name $pin] -> tile
        set slew [get_property $pin slew_max]
        dict set tiles $tile [list $time [tile_insertion $corner $slew]]
    }
    return [list $top $tiles]
}

# One line of figures: the top's registers, each tile's pin and insertion, and the spread of all.
proc hierarchy_line {clock scene corner} {
    lassign [hierarchy_arrivals $clock $scene $corner] top tiles
    set all $top
    set line [format "%s %s:" $clock [expr {$scene eq "" ? $corner : $scene}]]
    if {[llength $top]} {
        set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
        append line [format " top %d registers %.1f to %.1f, mean %.1f;" [llength $top] \
            [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $mean]
    }
    dict for {tile entry} $tiles {
        lassign $entry pin insertion
        append line [format " tile %d %.1f + %.1f;" $tile $pin $insertion]
        lappend all [expr {$pin + $insertion}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    append line [format " spread %.1f" $spread]
    return [list $line $spread]
}

# Mean arrival of clk at the top's registers at each of the session's corners, and a tile's offset
# from it: its clock pin's arrival plus its insertion, less the mean. The worst offset comes first.
proc top_means {} {
    set means {}
    foreach corner $::flow_corners {
        lassign [hierarchy_arrivals clk $corner $corner] top tiles
        dict set means $corner [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    }
    return $means
}

proc tile_offset {pin means} {
    set worst 0.0
    set offsets {}
    foreach corner $::flow_corners {
        set time [mid_arrival $pin clk $corner]
        set offset [expr {$time + [tile_insertion $corner [get_property $pin slew_max]] - [dict get $means $corner]}]
        lappend offsets $offset
        set worst [expr {max($worst, abs($offset))}]
    }
    return [list $worst $offsets]
}
