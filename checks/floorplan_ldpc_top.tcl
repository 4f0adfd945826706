# Top targets: eight tiles in four rows of two, all R0, channels of at most 12 um, framer pins on the
# west edge, line-mapper pins on the east and the rest on the south.

# Each top chain ends in its lockup latch, which feeds chain i of tile 0.
proc tile_instances {} {
    set tiles {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "ldpc_tile"} {
            regexp {slice\\?\[(\d+)\\?\]} [$inst getName] -> index
            lappend tiles [list $index $inst]
        }
    }
    return [lsort -integer -index 0 $tiles]
}

proc chain_sink_name {chain} {
    return "tile 0 scan_in\[$chain\]"
}

proc chain_sink {chain} {
    set tile [lindex [lindex [tile_instances] 0] 1]
    return [[$tile findITerm "scan_in\[$chain\]"] getNet]
}

proc level_targets {} {
    uplevel #0 {
        # TILES
        set tiles [tile_instances]
        if {[llength $tiles] != 8} {
            fail "[llength $tiles] tiles, not 8"
        }
        set boxes [dict create]
        foreach entry $tiles {
            lassign $entry index inst
            if {[$inst getOrient] ne "R0"} {
                fail "tile $index is [$inst getOrient], not R0"
            }
            dict set boxes $index [$inst getBBox]
        }
        set misplaced 0
        foreach entry $tiles {
            lassign $entry index inst
            set row [expr {$index / 2}]
            set column [expr {$index % 2}]
            set box [dict get $boxes $index]
            if {$column == 1} {
                set west [dict get $boxes [expr {$index - 1}]]
                set channel [um [expr {[$box xMin] - [$west xMax]}]]
                if {[$box xMin] <= [$west xMin] || $channel > 12.0} {
                    fail [format "tile %d: %.2f um east of tile %d, channel limit 12 um" $index $channel [expr {$index - 1}]]
                    incr misplaced
                }
            }
            if {$row > 0} {
                set south [dict get $boxes [expr {$index - 2}]]
                set channel [um [expr {[$box yMin] - [$south yMax]}]]
                if {[$box yMin] <= [$south yMin] || $channel > 12.0} {
                    fail [format "tile %d: %.2f um north of tile %d, channel limit 12 um" $index $channel [expr {$index - 2}]]
                    incr misplaced
                }
            }
        }
        if {!$misplaced && [llength $tiles] == 8} {
            pass "tiles in four rows of two, R0, channels within 12 um"
        }

        # PIN SIDES
        check_pin_sides {fr_* west lm_* east * south}
    }
}
