# ECO ROUTING
# M5 and above keep the released wires, since the top routes over the tile on M5 and M6 through the
# openings of its abstract and cannot move to make way.
set eco_routing_layers M2-M4
set eco_wire_layers {M1 V1 M2 V2 M3 V3 M4}
set eco_route_calls 4                      ;# calls of the router that go on from the last one
