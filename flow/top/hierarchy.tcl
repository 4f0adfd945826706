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

# TILE BALANCE
# The tree builder aims each tile's clock pin at its latest register (max_clock_tree_path). The top's
# registers and the tile's are balanced at their means instead, so a tile whose registers are off the
# top's mean by more than the tolerance gets the chain of buffers before its pin that evens the two
# corners out best, or loses the one it has. Each chain is tried in place and taken out again. On
# global routes each trial is routed incrementally, since the routes of the top's tree come out longer
# than its placement estimates.
# Instance by its timing name, whose brackets the database may keep escaped.
proc block_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc balance_estimate {} {
    if {$::balance_wires eq "global_routing"} {
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
}

proc balance_buffer {tile_pin cell name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set tile_name [string range $tile_pin 0 [string last / $tile_pin]-1]
    set box [[[block_inst $tile_name] findITerm clk] getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {([$box yMin] - $row_height) / double($dbu)}]]
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $tile_pin] -location $location \
        -buffer_name $name -net_name $name]
    set_dont_touch $inst
    return [get_full_name $inst]
}

proc remove_balance_buffer {name} {
    set block [ord::get_db_block]
    set inst [block_inst $name]
    unset_dont_touch [get_cells $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Balance buffers before a tile pin, from the driver to the pin.
proc balance_chain {tile} {
    set chain {}
    foreach inst [get_cells -quiet tile_clock_balance_${tile}_*] {
        lappend chain [get_full_name $inst]
    }
    return [lsort $chain]
}

proc balance_tiles {wires report_file} {
    set ::balance_wires $wires
    if {$wires eq "global_routing"} {
        global_route -start_incremental
    }
    set choices {{}}
    foreach cell $::tile_balance_cells {
        for {set length 1} {$length <= $::tile_balance_chain} {incr length} {
            lappend choices [lrepeat $length $cell]
        }
    }
    set means [top_means]
    set report [open $report_file w]
    puts $report "# tile, buffers, offset of its registers from the top's mean at [join $::flow_corners {, }] before and after (ps)"
    foreach pin [get_pins slice*.u_tile/clk] {
        set pin_name [get_full_name $pin]
        regexp {slice\[(\d+)\]} $pin_name -> tile
        set old [lmap name [balance_chain $tile] {get_property [get_cells $name] ref_name}]
        lassign [tile_offset $pin $means] best offsets
        set before $offsets
        set choice $old
        if {$best > $::tile_balance_tolerance} {
            foreach name [lreverse [balance_chain $tile]] {
                remove_balance_buffer $name
            }
            foreach chain $choices {
                set names {}
                foreach cell $chain {
                    lappend names [balance_buffer $pin_name $cell tile_clock_balance_${tile}_[llength $names]]
                }
                balance_estimate
                lassign [tile_offset $pin $means] worst trial
                foreach name [lreverse $names] {
                    remove_balance_buffer $name
                }
                if {$worst < $best} {
                    set best $worst
                    set choice $chain
                    set offsets $trial
                }
            }
            set index 0
            foreach cell $choice {
                balance_buffer $pin_name $cell tile_clock_balance_${tile}_$index
                incr index
            }
            balance_estimate
        }
        puts $report [format "%d %s -> %s %s -> %s" $tile [expr {[llength $old] ? [join $old +] : "none"}] \
            [expr {[llength $choice] ? [join $choice +] : "none"}] \
            [join [lmap offset $before {format %.1f $offset}]] [join [lmap offset $offsets {format %.1f $offset}]]]
    }
    close $report
    if {$wires eq "global_routing"} {
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
}
