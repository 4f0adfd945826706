include = "signoff/ldpc_tile.limits.toml"
design = "designs/ldpc_tile.json"

# The amended code table is resynthesised for equivalence, and the layout is release 1.1's final tile
# with the moved pins rerouted. Runs from the patched copy of the tree, whose benches read the amended
# test inputs.
[files]
synth = "build/eco_synth/amended/1_synth.v"
def = "build/ldpc_tile_eco/6_final.def"
gds = "build/ldpc_tile_eco/6_final.gds"

# METAL-ONLY CHANGE
# M5 and M6 hold the tile's pins, the straps and the wires that the top sees through the abstract, so
# they stay exactly as release 1.1 drew them, with the cuts between them and every layer above. The
# start is the DEF written with release 1.1's final database, since the command's reader refuses the
# router's newer database schema.
[frozen]
start = "build/ldpc_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "V4", "V5", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the amended circulant moves pins of existing cells between nets of the stager's column bits, routed again on M2 to M4 only, so that cells, clock tree, pins and the layers the top sees are those of release 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 112 column bit nets that lose or gain a pin of the 64 moved terms, and 34 signal nets beside them
# with no wire above M4 and no clock, which the joins' route moved on M2 to M4 where every net held
# left markers (run 047). Every clock net and every wire on M5 and above stays as released.
[[goal]]
figure = "nets_rerouted"
max = 146

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_tile.sdc"]

# PORT BUDGETS
# The top's input stage 2 and output stage 1 sit beside the tile's edges, so each
# side of a tile port path gets half of the period, counted from the mean clock
# arrival at the registers.
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that holds its last bit for half a shift period"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the chain-end lockup latches are added by the flow after synthesis"
