# ROUTING LAYERS AND CAPACITY
# M6 carries the buses over the tiles, in reserved bands where no pin takes a track, and the wires into
# the tiles' edge pins. It keeps its whole capacity: a margin there only narrows the bands, and left the
# gcells at the tiles' edges one or two tracks over in the global route.
proc set_top_routing {} {
    set_routing_layers -signal $::routing_layers_signal -clock $::routing_layers_clock
    set_global_routing_layer_adjustment $::routing_layers_signal $::routing_adjustment
    set_global_routing_layer_adjustment M6 $::band_layer_adjustment
}

# HOLD ROOM
# Padding beside the registers that take hold delay cells, held by every stage that places up to the
# tree. The global route stage sets none, so that its repair finds the room beside them.
proc reserve_hold_room {} {
    foreach pattern $::hold_room_registers sites $::hold_room_sites {
        set registers [get_cells -quiet $pattern]
        if {![llength $registers]} {
            error "no register matches $pattern for hold room"
        }
        set_placement_padding -instances $registers -right $sites
    }
}
