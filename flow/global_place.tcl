source [file join [file dirname [info script]] common.tcl]

load_stage

# ROUTING LAYERS
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set_global_routing_layer_adjustment $routing_layers_signal 0.25

# GLOBAL PLACEMENT
flow_hook global_place
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage
save_stage
