source [file join [file dirname [info script]] .. common.tcl]

# The spliced tile with only the nets whose pins changed left to the router, which mends the rule
# violations that the joins and cut-back branches left, moving nothing of any other net.
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def [file join $flow_build $flow_input.def]
set block [ord::get_db_block]

set file [open $::env(ECO_NETS)]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# HELD WIRES
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc high_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    $::itr begin $wire
    while {[$::itr next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                set via [$::shape getVia]
            }
            set name [$via getName]
            lassign [$::shape getViaXY] x y
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set name [[$::shape getTechLayer] getName]
            set x [$::shape xMin]
            set y [$::shape yMin]
            set level [[$::shape getTechLayer] getRoutingLevel]
            lappend x [$::shape xMax] [$::shape yMax]
        }
        if {$level > $::eco_top_level} {
            lappend shapes [list $name {*}$x $y]
        }
    }
    return [lsort $shapes]
}
# A changed net keeps its shapes above the ECO's layers as fixed special shapes, and its wire below them
# as a signal wire that the router may mend.
proc split_wire {net} {
    set special [odb::dbSWire_create $net ROUTED]
    set low {}
    $::itr begin [$net getWire]
    while {[$::itr next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                set via [$::shape getVia]
            }
            lassign [$::shape getViaXY] x y
            if {[[$via getTopLayer] getRoutingLevel] > $::eco_top_level} {
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                lappend low [list via $via $x $y]
            }
        } else {
            set layer [$::shape getTechLayer]
            set box [list [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
            if {[$layer getRoutingLevel] > $::eco_top_level} {
                odb::dbSBox_create $special $layer {*}$box NONE
            } else {
                lappend low [list rect $layer {*}$box]
            }
        }
    }
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $low {
        if {[lindex $item 0] eq "via"} {
            lassign $item - via x y
            $encoder newPath [$via getBottomLayer] ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $via
        } else {
            lassign $item - layer x1 y1 x2 y2
            $encoder newPath $layer ROUTED
            if {$x2 - $x1 >= $y2 - $y1} {
                set half [expr {($y2 - $y1) / 2}]
                $encoder addPoint [expr {$x1 + $half}] [expr {$y1 + $half}]
                $encoder addPoint [expr {$x2 - $half}] [expr {$y1 + $half}]
            } else {
                set half [expr {($x2 - $x1) / 2}]
                $encoder addPoint [expr {$x1 + $half}] [expr {$y1 + $half}]
                $encoder addPoint [expr {$x1 + $half}] [expr {$y2 - $half}]
            }
        }
    }
    $encoder end
}

set eco_top_level [[[ord::get_db_tech] findLayer [lindex [split $eco_routing_layers -] 1]] getRoutingLevel]
set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        dict set before [$net getName] [high_shapes $net]
        split_wire $net
        continue
    }
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set layers [split $eco_routing_layers -]
set_routing_layers -signal $eco_routing_layers
set drc_report [file join $flow_reports $flow_output.drc.rpt]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $drc_report -verbose 1
puts "ECO repair: [drc_count $drc_report] markers"

# The frozen layers of the changed nets are as they were.
set moved 0
dict for {name shapes} $before {
    if {[high_shapes [$block findNet $name]] ne $shapes} {
        puts "ECO repair: $name changed above [lindex [split $eco_routing_layers -] 1]"
        incr moved
    }
}
puts "ECO repair: $moved nets changed on the frozen layers"
write_def [file join $flow_build $flow_output.routed.def]
