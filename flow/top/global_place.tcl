source [file join [file dirname [info script]] .. common.tcl]
source [file join $::env(FLOW_DIR) routing.tcl]

load_stage
source [file join $::env(FLOW_DIR) fences.tcl]

# ROUTING LAYERS
set_top_routing
reserve_hold_room

# GLOBAL PLACEMENT
# The placer leaves the netlist alone here: a fence is closed to every cell outside its group, so its
# buffers would have to stand in the row channels under the tiles. Repair follows once the fences are off.
flow_hook global_place
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# The fences come off once every stage lies in its strip. The router closes a fence to all cells outside
# its group, and the buffers of repair and of the clock tree join none, so they would be pushed out of
# the strips that need them; legalisation only moves cells locally and keeps the strips as placed.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# A second, incremental pass may buffer and size now that the fences are off. It starts from the fenced
# placement and moves cells only locally, and it builds the long trees, such as the core reset's, far
# better than repair on a finished placement does.
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
report_stage
save_stage
