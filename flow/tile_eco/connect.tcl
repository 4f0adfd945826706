source [file join [file dirname [info script]] .. common.tcl]

# The router moves neighbours and clock trunks of the nets it routes, whatever their wire type, so the
# cut-back tile is read from its DEF into a scratch session in which every net's wires are fixed special
# shapes. A net that a pin joined keeps only that pin, and the few segments of its wire nearest to the
# pin stand in as a pin of the block, so that the router adds one branch from the pin to the wire.
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def [file join $flow_build $flow_input.def]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# JOINING PINS
# Each pin that joined a net is on a join net of its own, which starts from what is left of the pin's
# released branch.
set file [open $::env(ECO_JOINS)]
gets $file
set joins {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] net_name join_name inst_name pin_name
    lappend joins [list $net_name $join_name $inst_name $pin_name]
}
close $file

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set layers [split $eco_routing_layers -]
set lowest [[$tech findLayer [lindex $layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $layers 1]] getRoutingLevel]
set targets [dict create]
foreach join $joins {
    lassign $join net_name join_name inst_name pin_name
    if {[dict exists $targets $net_name]} {
        error "net $net_name gains two pins"
    }
    set net [$block findNet $net_name]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] - px py
    set candidates {}
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set level [$layer getRoutingLevel]
        if {$level < $lowest || $level > $highest} continue
        set width [$layer getWidth]
        if {max([$shape getDX], [$shape getDY]) < 2 * $eco_join_cut_back + 3 * $width} continue
        set dx [expr {max([$shape xMin] - $px, $px - [$shape xMax], 0)}]
        set dy [expr {max([$shape yMin] - $py, $py - [$shape yMax], 0)}]
        lappend candidates [list [expr {$dx + $dy}] [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    if {![llength $candidates]} {
        error "net $net_name has no wire on $eco_routing_layers for [$iterm getName] to join"
    }
    dict set targets $net_name [lrange [lsort -integer -index 0 $candidates] 0 0]
}

# HELD WIRES
# Every wire becomes fixed special shapes. A joined net stays a signal net, so that it routes.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [string match eco_join_* [$net getName]]} continue
    set wire [$net getWire]
    set skip {}
    if {[dict exists $targets [$net getName]]} {
        foreach target [dict get $targets [$net getName]] { lappend skip [lrange $target 1 end] }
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
                set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[lsearch -exact $skip $box] >= 0} continue
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        incr held
    }
    $net setSpecial
}

# The join net reaches a copy of the target segment, cut back from the segment's ends so that it keeps
# clear of the new net's vias there, and that copy is the join's pin of the block.
set encoder [odb::dbWireEncoder]
foreach join $joins {
    lassign $join net_name join_name inst_name pin_name
    set join_net [$block findNet $join_name]
    lassign [lindex [dict get $targets $net_name] 0] - layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    set cut $eco_join_cut_back
    if {$x2 - $x1 >= $y2 - $y1} {
        set half [expr {($y2 - $y1) / 2}]
        set box [list [expr {$x1 + $cut}] $y1 [expr {$x2 - $cut}] $y2]
        set ends [list [expr {$x1 + $cut + $half}] [expr {$y1 + $half}] [expr {$x2 - $cut - $half}] [expr {$y1 + $half}]]
    } else {
        set half [expr {($x2 - $x1) / 2}]
        set box [list $x1 [expr {$y1 + $cut}] $x2 [expr {$y2 - $cut}]]
        set ends [list [expr {$x1 + $half}] [expr {$y1 + $cut + $half}] [expr {$x1 + $half}] [expr {$y2 - $cut - $half}]]
    }
    set wire [$join_net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $join_net]
        $encoder begin $wire
    } else {
        $encoder append $wire
    }
    $encoder newPath $layer ROUTED
    $encoder addPoint {*}[lrange $ends 0 1]
    $encoder addPoint {*}[lrange $ends 2 3]
    $encoder end
    set bterm [odb::dbBTerm_create $join_net $join_name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
}
puts "ECO route: $held nets held, [llength $joins] joins to route"

# ROUTE
# M5 and above stay as released, since the top routes over the tile on M5 and M6 through the openings of
# its abstract.
set_routing_layers -signal $eco_routing_layers
global_route -congestion_report_file [file join $flow_reports $flow_output.congestion.rpt]
set drc_report [file join $flow_reports $flow_output.drc.rpt]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $drc_report -verbose 1

# Every join is routed, on the ECO's layers alone.
foreach join $joins {
    set net_name [lindex $join 1]
    set wire [[$block findNet $net_name] getWire]
    if {$wire eq "NULL"} {
        error "the join of $net_name was not routed"
    }
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set names {}
            foreach box [$via getBoxes] {
                lappend names [[$box getTechLayer] getName]
            }
        } else {
            set names [[$shape getTechLayer] getName]
        }
        foreach name $names {
            if {[lsearch -exact $eco_wire_layers $name] < 0} {
                error "the join of $net_name has a shape on $name"
            }
        }
    }
}
puts "ECO route: [drc_count $drc_report] markers"
write_def [file join $flow_build $flow_output.routed.def]
