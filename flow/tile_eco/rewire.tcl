source [file join [file dirname [info script]] .. common.tcl]

set block_start $::env(ECO_START)
read_platform SS
read_db $block_start
set block [ord::get_db_block]

# CODE TABLES
# The circulants of the released package and of the amended one, and the dimensions they share.
proc read_package {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set table [dict create]
    foreach {- name value} [regexp -all -inline {localparam int (\w+) = (\d+);} $text] {
        dict set table $name $value
    }
    foreach {- name body} [regexp -all -inline {localparam int (\w+) \[\w+\]\[\w+\] = '\{([^;]*)\};} $text] {
        set rows {}
        foreach {- row} [regexp -all -inline {'\{([\d, ]+)\}} $body] {
            lappend rows [split [string map {" " ""} $row] ,]
        }
        dict set table $name $rows
    }
    return $table
}

set released [read_package $::env(ECO_PACKAGE_BEFORE)]
set amended [read_package $::env(ECO_PACKAGE_AFTER)]

# Only circulant shifts of the information columns may change, and no group of a rotator may come to share
# a shift with another, since the stager's shift-sharing tables and the tree masks would change too.
dict for {name value} $released {
    if {$name ne "INFO_SHIFT" && [dict get $amended $name] ne $value} {
        error "the amended table changes $name, which a rewiring of the rotators cannot follow"
    }
}
foreach dimension {Z LANES WEIGHT GROUPS} {
    set $dimension [dict get $released $dimension]
}
set changes {}
set column 0
foreach before [dict get $released INFO_SHIFT] after [dict get $amended INFO_SHIFT] {
    for {set rotator 0} {$rotator < $WEIGHT} {incr rotator} {
        set old [lindex $before $rotator]
        set new [lindex $after $rotator]
        if {$old == $new} continue
        set lane [expr {$column % $LANES}]
        set group [expr {$column / $LANES}]
        for {set other 0} {$other < $GROUPS} {incr other} {
            set shift [lindex [dict get $amended INFO_SHIFT] [expr {$other * $LANES + $lane}] $rotator]
            if {$other != $group && ($shift == $new || $shift == $old)} {
                error "column $column rotator $rotator: shift $old or $new is shared with group $other"
            }
        }
        lappend changes [list $column $rotator $lane $group $old $new]
    }
    incr column
}
if {![llength $changes]} {
    error "the amended table equals the released one"
}

# NETLIST QUERIES
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

# The cell that a net comes from, behind buffers and inverters, and the count of inverters on the way.
proc net_source {net} {
    set inversions 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list NULL $inversions]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list $inst $inversions]
        }
        if {[is_inverter $inst]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Every net of a register's output tree with its inversions from the register's output.
proc output_tree {register} {
    set nets {}
    set pending [list [list [[$register findITerm QN] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        lappend nets $entry
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                set parity [expr {$inversions + [is_inverter $inst]}]
                lappend pending [list [[$inst findITerm Y] getNet] $parity]
            }
        }
    }
    return $nets
}

# Names of generated blocks keep the netlist's escapes of their brackets.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance from a cell to the nearest cell on a net.
proc net_distance {inst net} {
    lassign [inst_centre $inst] x y
    set best ""
    foreach iterm [$net getITerms] {
        lassign [inst_centre [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc find_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    return $inst
}

# The AND term of a group in the AND-OR cells of one rotator bit: the pins that share a letter, one of
# them from the group's select register. A single pin that comes straight from another AND-OR cell
# continues the OR.
proc group_term {cell select_pattern} {
    set terms [dict create]
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend terms [string index [[$iterm getMTerm] getName] 0] $iterm
        }
    }
    dict for {letter iterms} $terms {
        set selects {}
        set others {}
        foreach iterm $iterms {
            lassign [net_source [$iterm getNet]] source
            if {$source ne "NULL" && [string match $select_pattern [plain_name $source]]} {
                lappend selects $iterm
            } else {
                lappend others [list $iterm $source]
            }
        }
        if {[llength $selects]} {
            return [list $cell $others]
        }
        if {[llength $iterms] == 1} {
            set iterm [lindex $iterms 0]
            set driver [net_driver [$iterm getNet]]
            if {$driver ne "NULL" && [$driver getInst] eq [lindex [net_source [$iterm getNet]] 0]} {
                set found [group_term [$driver getInst] $select_pattern]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}

# REWIRING
# In each bit of the rotator, the column pin of the group's AND term moves from bit (i + old) mod Z of the
# lane's column to bit (i + new) mod Z, onto the net of that bit's tree that has the same number of
# inversions from the column register and lies nearest to the cell.
set dbu [$block getDbUnitsPerMicron]
set changed_nets [dict create]
set moved [dict create]
set log [open [file join $flow_reports $flow_output.changes.tsv] w]
puts $log "column\trotator\tbit\tcell\tmaster\tpin\tfrom_net\tfrom_register\tto_net\tto_register\tinversions\tdistance_um"
foreach change $changes {
    lassign $change column rotator lane group old new
    set select_pattern "u_stager.g_lane\\\[$lane\\\].g_rotator\\\[$rotator\\\].g_group\\\[$group\\\].g_select.*"
    for {set bit 0} {$bit < $Z} {incr bit} {
        set flop [find_register "u_rotator_array.rotated_q\[[expr {($lane * $WEIGHT + $rotator) * $Z + $bit}]\]\$_DFF_P_"]
        lassign [net_source [[$flop findITerm D] getNet]] cell
        set term [group_term $cell $select_pattern]
        if {![llength $term]} {
            error "bit $bit of lane $lane rotator $rotator: no AND term of group $group found"
        }
        lassign $term and_or others
        set from_register "u_stager.data_q\[[expr {$lane * $Z + ($bit + $old) % $Z}]\]\$_DFF_P_"
        set to_register [find_register "u_stager.data_q\[[expr {$lane * $Z + ($bit + $new) % $Z}]\]\$_DFF_P_"]
        if {[llength $others] != 1 || [plain_name [lindex $others 0 1]] ne $from_register} {
            error "bit $bit: the group's term in [$and_or getName] is not one pin from $from_register"
        }
        set iterm [lindex $others 0 0]
        set from_net [$iterm getNet]
        lassign [net_source $from_net] - inversions

        set to_net ""
        foreach entry [output_tree $to_register] {
            lassign $entry net parity
            if {$parity % 2 != $inversions % 2} continue
            set distance [net_distance $and_or $net]
            if {$to_net eq "" || $distance < $best} {
                set to_net $net
                set best $distance
            }
        }
        if {$to_net eq ""} {
            error "bit $bit: no net of [$to_register getName] with [expr {$inversions % 2}] inversions"
        }

        $iterm disconnect
        $iterm connect $to_net
        dict set moved [list [$and_or getName] [[$iterm getMTerm] getName]] $from_net
        dict set changed_nets [$from_net getName] 1
        dict set changed_nets [$to_net getName] 1
        puts $log [join [list $column $rotator $bit [$and_or getName] [[$and_or getMaster] getName] \
            [[$iterm getMTerm] getName] [$from_net getName] $from_register [$to_net getName] \
            [plain_name $to_register] $inversions [format %.2f [expr {double($best) / $dbu}]]] \t]
    }
}
close $log

# PIN SHAPES
# Every pin of a changed net with its shapes, marked as staying on it, joining it or leaving it, for the
# wiring edits that follow: the wiring that served a pin that left is cut back, and a pin that joined
# is wired to what is left of its new net.
proc pin_rows {out net role iterm} {
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        puts $out [join [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] $role \
            [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
    }
}

set out [open [file join $flow_reports $flow_output.pins.tsv] w]
puts $out [join {net inst pin role layer x1 y1 x2 y2} \t]
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        pin_rows $out $net [expr {[dict exists $moved $key] ? "joins" : "stays"}] $iterm
    }
}
dict for {key from_net} $moved {
    lassign $key inst_name pin_name
    pin_rows $out $from_net left [[$block findInst $inst_name] findITerm $pin_name]
}
close $out
puts "ECO: [llength $changes] circulant(s), [dict size $moved] pins move, [dict size $changed_nets] nets change pins"

save_stage
