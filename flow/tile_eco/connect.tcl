source [file join [file dirname [info script]] .. common.tcl]

# The router moves neighbours and clock trunks of the nets it routes, whatever their wire type, so the
# cut-back tile is read from its DEF into a scratch session in which every other net's wires are fixed
# special shapes, and only the joins, the escalated nets and the neighbours set free route.
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def [file join $flow_build $flow_input.def]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# JOINS
# Each pin that joined a net is on a join net of its own, which starts from what is left of the pin's
# released branch and ends on a port above a free place of the new net's wiring, where the splice puts
# a via down onto it. The port keeps the join clear of the new net's own wiring.
set file [open $::env(ECO_TARGETS)]
gets $file
set joins {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] net_name join_name layer_name x1 y1 x2 y2 - via_name x y
    lappend joins [list $net_name $join_name $layer_name $x1 $y1 $x2 $y2 $via_name $x $y]
}
close $file
set layers [split $eco_routing_layers -]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]

# HELD WIRES
# Neighbours that a first route found in the way of the joins may move, where they have no wire above
# the ECO's layers.
set movable [dict create]
if {[info exists ::env(ECO_MOVABLE)]} {
    set file [open $::env(ECO_MOVABLE)]
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} {
            dict set movable $name 1
        }
    }
    close $file
}
# Nets whose pins change and that an earlier route named in its markers are routed again below M5,
# joining their wiring above through ports on its M4 landings.
set escalated [dict create]
set ports [dict create]
if {[info exists ::env(ECO_PORTS)] && [file exists $::env(ECO_PORTS)]} {
    set file [open $::env(ECO_PORTS)]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] net_name port_name layer_name x1 y1 x2 y2
        dict lappend ports $port_name [list $net_name $layer_name $x1 $y1 $x2 $y2]
        dict set escalated $net_name 1
    }
    close $file
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [string match eco_join_* [$net getName]] || [dict exists $movable [$net getName]] ||
        [dict exists $escalated [$net getName]]} continue
    set wire [$net getWire]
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
        incr held
    }
    $net setSpecial
}

# The port carries the cut of the via to come, so that the join keeps its own vias clear of it.
foreach join $joins {
    lassign $join net_name join_name layer_name x1 y1 x2 y2 via_name x y
    set bterm [odb::dbBTerm_create [$block findNet $join_name] $join_name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    foreach box [[$tech findVia $via_name] getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            odb::dbBox_create $bpin [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
    $bpin setPlacementStatus FIRM
}
dict for {port_name boxes} $ports {
    set bterm [odb::dbBTerm_create [$block findNet [lindex $boxes 0 0]] $port_name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
        lassign $box - layer_name x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus FIRM
}
puts "ECO route: $held nets held, [llength $joins] joins to route, [dict size $movable] neighbours free to move,\
    [dict size $escalated] nets routed again below M5"

# ROUTE
# M5 and above stay as released, since the top routes over the tile on M5 and M6 through the openings of
# its abstract.
set_routing_layers -signal $eco_routing_layers
global_route -congestion_report_file [file join $flow_reports $flow_output.congestion.rpt]
set drc_report [file join $flow_reports $flow_output.drc.rpt]
# A route that gives up early leaves its wires for the next call to go on from.
for {set call 1} {$call <= $eco_route_calls} {incr call} {
    detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
        -output_drc $drc_report -verbose 1
    if {[drc_count $drc_report] == 0} {
        break
    }
}

# Everything routed stays on the ECO's layers.
foreach net_name [concat [lmap join $joins {lindex $join 1}] [dict keys $movable] [dict keys $escalated]] {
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
