source [file join [file dirname [info script]] .. common.tcl]

# The router reroutes neighbours and clock trunks of a net that it routes again, whatever their wire type,
# so the rewired tile is read from its DEF into a scratch session in which every other net is a special
# net with its wires as fixed shapes. Only the nets whose pins changed are then left to route.
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def [file join $flow_build $flow_input.def]
set block [ord::get_db_block]

set file [open [file join $flow_reports $flow_input.nets]]
set rerouted [dict create]
foreach name [split [string trim [read $file]] \n] {
    dict set rerouted $name 1
}
close $file

# HELD WIRES
set held 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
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
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "net $name is missing or still has wires"
    }
}
puts "ECO route: $held nets held, [dict size $rerouted] to route"

# ROUTE
# M5 and M6 stay as released, since the top routes over the tile on them through its abstract's openings.
set_routing_layers -signal $eco_routing_layers
global_route -congestion_report_file [file join $flow_reports $flow_output.congestion.rpt]
set drc_report [file join $flow_reports $flow_output.drc.rpt]
detailed_route -bottom_routing_layer [lindex [split $eco_routing_layers -] 0] \
    -top_routing_layer [lindex [split $eco_routing_layers -] 1] -output_drc $drc_report -verbose 1

# Every rerouted net is routed, on the layers allowed alone.
set allowed $eco_wire_layers
foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "net $name was not routed"
    }
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers {}
            foreach box [$via getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        } else {
            set layers [[$shape getTechLayer] getName]
        }
        foreach layer $layers {
            if {[lsearch -exact $allowed $layer] < 0} {
                error "net $name has a shape on $layer"
            }
        }
    }
}
puts "ECO route: [drc_count $drc_report] markers"
write_def [file join $flow_build $flow_output.routed.def]
