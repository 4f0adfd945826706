# Tile targets: a tall 1:2 outline at 62% routed utilization, data in on the west and parity out on the
# east, a third of the M6 tracks kept free for the top's buses.

# Each tile chain leaves through its lockup latch to its own scan output.
proc chain_sink_name {chain} {
    return "$::scan_out_port\[$chain\]"
}

proc chain_sink {chain} {
    return [[$::block findBTerm [chain_sink_name $chain]] getNet]
}

proc level_targets {} {
    uplevel #0 {
# OUTLINE
set aspect [expr {$height / $width}]
if {abs($aspect - 2.0) > 0.02} {
    fail [format "outline %.3f x %.3f um is not 1:2" $width $height]
} else {
    pass [format "outline 1:%.3f" $aspect]
}

# UTILIZATION
# Placed, the tile must leave room for the tree and repair; routed, it must sit at 62%.
set routed [expr {[lsearch -exact [list 5_route 6_final] [file rootname [file tail $def_file]]] >= 0}]
if {$routed} {
    if {abs($utilization - 0.62) > 0.02} {
        fail [format "routed utilization %.1f%%, target 62%%" [expr {100 * $utilization}]]
    } else {
        pass [format "routed utilization %.1f%%" [expr {100 * $utilization}]]
    }
} elseif {$utilization > 0.62} {
    fail [format "placed utilization %.1f%% leaves no room under 62%%" [expr {100 * $utilization}]]
} else {
    pass [format "placed utilization %.1f%%" [expr {100 * $utilization}]]
}

# PIN SIDES
check_pin_sides {in_* west out_* east * south}

set clock_box [[$block findBTerm clk] getBBox]
set offset [expr {abs([$clock_box xCenter] - [$die xCenter]) / double([$die dx])}]
if {$offset > 0.1} {
    fail [format "clk lies %.0f%% of the width from the centre of the south edge" [expr {100 * $offset}]]
} else {
    pass "clk at the centre of the south edge"
}

# RESERVED M6 BANDS
# Obstructions on M6 over the full width hold the bands; no pin, power wire or signal wire may lie in them.
set m6 [$tech findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set tracks [$m6_grid getGridY]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
    lappend bands [list [$box yMin] [$box yMax]]
}
set reserved 0
foreach track $tracks {
    foreach band $bands {
        if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
            incr reserved
            break
        }
    }
}
set share [expr {double($reserved) / [llength $tracks]}]
if {$share < 1.0 / 3 - 0.01} {
    fail [format "%d of %d M6 tracks reserved (%.1f%%), less than a third" $reserved [llength $tracks] [expr {100 * $share}]]
} else {
    pass [format "%d of %d M6 tracks reserved in %d bands" $reserved [llength $tracks] [llength $bands]]
}

proc in_band {low high} {
    foreach band $::bands {
        if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
            return 1
        }
    }
    return 0
}

set intruders 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6 && [in_band [$box yMin] [$box yMax]]} {
                incr intruders
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6 && [in_band [$box yMin] [$box yMax]]} {
                incr intruders
            }
        }
    }
}
if {$intruders} {
    fail "$intruders pins or supply wires in the reserved M6 bands"
} else {
    pass "no pin or supply wire in the reserved M6 bands"
}
    }
}
