source [file join [file dirname [info script]] common.tcl]

set start [clock milliseconds]
read_db [file join $flow_build $flow_input.odb]
set block [ord::get_db_block]
set design [$block getName]

# The database escapes brackets in instance names; the files give them as the netlist does.
proc plain {name} {
    string map {\\ {}} $name
}

proc master_name {inst} {
    [$inst getMaster] getName
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc pin_label {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# SHIFT CLOCKS
# A clock pin is traced back to the port that drives it in shift mode: through buffers, the clock
# gates (open in test mode) and the clock muxes, whose B1 input is the shift clock that select picks.
set clock_of_net [dict create]

proc shift_clock {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[pin_label $iterm] has no clock net"
    }
    set first [$net getName]
    if {[dict exists $::clock_of_net $first]} {
        return [dict get $::clock_of_net $first]
    }
    while 1 {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} break
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "clock of [pin_label $iterm] has no driver on [$net getName]"
        }
        set master [master_name $driver]
        if {[regexp {^(BUF|HB)} $master]} {
            set input A
        } elseif {[string match ICG* $master]} {
            set input CLK
        } elseif {[string match AO22* $master]} {
            set input B1
        } else {
            error "clock of [pin_label $iterm] passes [plain [$driver getName]] ($master)"
        }
        set net [[$driver findITerm $input] getNet]
    }
    dict set ::clock_of_net $first $port
    return $port
}

# SCAN LINKS
# The scan inputs that a net reaches through buffers, delay cells and inverters, each as a list of
# kind (pin or port), object and the number of inverters on the way. A scan flop's output also feeds
# logic, so only the scan input of a flop or the data input of a lockup latch counts behind it. The
# other sources (ports, latches, block pins, retiming flops) feed scan paths alone.
proc link_sinks {net from_flop} {
    set sinks {}
    set seen [dict create]
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry current inverters
            if {[dict exists $seen [$current getId]]} continue
            dict set seen [$current getId] 1
            if {!$from_flop} {
                foreach bterm [$current getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        lappend sinks [list port $bterm $inverters]
                    }
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [master_name $inst]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    set output [output_iterm $inst]
                    if {$output ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$inverters + [string match INV* $master]}]]
                    }
                } elseif {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                    lappend sinks [list pin $iterm $inverters]
                } elseif {!$from_flop && ([[$inst getMaster] isBlock] || ([string match DFF* $master] && $pin eq "D"))} {
                    lappend sinks [list pin $iterm $inverters]
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

proc next_sink {net from_flop what} {
    set sinks [link_sinks $net $from_flop]
    if {[llength $sinks] != 1} {
        set names [lmap sink $sinks {
            lassign $sink kind object
            expr {$kind eq "port" ? [$object getName] : [pin_label $object]}
        }]
        error "$what feeds [llength $sinks] scan inputs: [join $names {, }]"
    }
    return [lindex $sinks 0]
}

# CHAINS
# From a scan input port through every scan flop and lockup latch, to the first element of another
# kind. Each element is listed with its cell, its shift clock and whether it holds the bit of the
# port inverted; the last entry is where the chain ends, whose pin or port is returned with the list.
proc follow_chain {port} {
    set net [$port getNet]
    set inverted 0
    set elements {}
    set sink [next_sink $net 0 [$port getName]]
    while 1 {
        lassign $sink kind object inverters
        set inverted [expr {($inverted + $inverters) % 2}]
        if {$kind eq "port"} {
            lappend elements [list [$object getName] port - $inverted]
            return [list $elements $object]
        }
        set inst [$object getInst]
        set master [master_name $inst]
        if {[string match SDF* $master]} {
            set inverted [expr {1 - $inverted}]
            set output QN
        } elseif {[string match DLL* $master]} {
            set output Q
        } else {
            lappend elements [list [pin_label $object] $master - $inverted]
            return [list $elements $object]
        }
        set clock [shift_clock [$inst findITerm CLK]]
        lappend elements [list [plain [$inst getName]] $master $clock $inverted]
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} {
            error "[plain [$inst getName]] drives no net from $output"
        }
        set sink [next_sink $net [string match SDF* $master] [plain [$inst getName]]]
    }
}

set chains {}
set chain_ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on $scan_in_port\[$chain\]"
    }
    lassign [follow_chain $port] elements end
    lappend chains $elements
    lappend chain_ends $end
}

set order_file [open [file join $flow_build chain_order.txt] w]
puts $order_file "# Generated by flow/chain_order.tcl from $flow_input of $design, following each $scan_in_port port."
puts $order_file "# chain position instance cell clock inverted"
set flop_counts {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set position 0
    set flops 0
    foreach element [lindex $chains $chain] {
        puts $order_file "$chain $position [join $element { }]"
        incr flops [string match SDF* [lindex $element 1]]
        incr position
    }
    lappend flop_counts $flops
}
close $order_file
puts "chain order: $scan_chain_count chains of [join $flop_counts {, }] flops"

# SCAN PATHS
# Where a chain ends at a hardened block's scan input, the path goes on through that block's chain,
# as its own chain order file gives it, and leaves by the block's scan output that the chain ends on.
proc block_chains {master} {
    set path [file join [file dirname $::flow_build] $master chain_order.txt]
    if {![file exists $path]} {
        error "no chain order of $master at $path"
    }
    set chains [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 6} {
            error "$path: unparsed line $line"
        }
        dict lappend chains [lindex $fields 0] [lrange $fields 2 end]
    }
    close $handle
    return $chains
}

proc segment_counts {elements} {
    set flops 0
    set latches 0
    set clocks {}
    foreach element [lrange $elements 0 end-1] {
        lassign $element name master clock
        if {[string match SDF* $master]} {
            incr flops
        } else {
            incr latches
        }
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
    return [list $flops $latches [join $clocks ,]]
}

set hard_blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [master_name $inst] ni $hard_blocks} {
        lappend hard_blocks [master_name $inst]
    }
}

if {[llength $hard_blocks]} {
    set block_orders [dict create]
    foreach master $hard_blocks {
        dict set block_orders $master [block_chains $master]
    }

    set paths_file [open [file join $flow_build scan_paths.txt] w]
    puts $paths_file "# Generated by flow/chain_order.tcl from $flow_input of $design and the chain order of [join $hard_blocks {, }]."
    puts $paths_file "# path step instance cell chain clock flops latches length inverted"
    set path_lengths {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set elements [lindex $chains $chain]
        lassign [segment_counts $elements] flops latches clocks
        set length $flops
        set inverted [lindex $elements end 3]
        puts $paths_file "$chain 0 $scan_in_port\[$chain\] port - - 0 0 0 0"
        puts $paths_file "$chain 1 $design $design $chain $clocks $flops $latches $length $inverted"
        set step 2
        set end [lindex $chain_ends $chain]
        set kind [expr {[lindex $elements end 1] eq "port" ? "port" : "pin"}]

        while {$kind ne "port"} {
            set inst [$end getInst]
            set master [master_name $inst]
            set name [plain [$inst getName]]
            if {[[$inst getMaster] isBlock]} {
                set pin [[$end getMTerm] getName]
                if {![regexp {\[(\d+)\]$} $pin -> inner]} {
                    error "path $chain: [pin_label $end] is no scan input"
                }
                set inner_chain [dict get [dict get $block_orders $master] $inner]
                lassign [segment_counts $inner_chain] flops latches inner_clocks
                set inner_end [lindex $inner_chain end]
                if {[lindex $inner_end 1] ne "port"} {
                    error "path $chain: chain $inner of $master ends in [lindex $inner_end 0], not a port"
                }
                # The block's chain names the block pin that clocks it.
                set clocks {}
                foreach pin [split $inner_clocks ,] {
                    set clock [shift_clock [$inst findITerm $pin]]
                    if {$clock ni $clocks} {
                        lappend clocks $clock
                    }
                }
                set inverted [expr {($inverted + [lindex $inner_end 3]) % 2}]
                incr length $flops
                puts $paths_file "$chain $step $name $master $inner [join $clocks ,] $flops $latches $length $inverted"
                set output [$inst findITerm [lindex $inner_end 0]]
            } else {
                # A flop behind the last block, such as the one that retimes scan_out.
                set output [output_iterm $inst]
                set clock [shift_clock [$inst findITerm CLK]]
                set inverted [expr {($inverted + ([[$output getMTerm] getName] eq "QN")) % 2}]
                incr length
                puts $paths_file "$chain $step $name $master - $clock 1 0 $length $inverted"
            }
            incr step
            lassign [next_sink [$output getNet] 0 [pin_label $output]] kind end inverters
            set inverted [expr {($inverted + $inverters) % 2}]
            if {$kind eq "pin" && [regexp {^(SDF|DLL)} [master_name [$end getInst]]]} {
                error "path $chain: a chain starts again at [pin_label $end], behind a block"
            }
        }
        puts $paths_file "$chain $step [$end getName] port - - 0 0 $length $inverted"
        lappend path_lengths $length
    }
    close $paths_file
    puts "scan paths: $scan_chain_count paths of [join $path_lengths {, }] bits"
}

puts [format "chain order: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
