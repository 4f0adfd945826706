include = "signoff/ldpc_tile.limits.toml"
design = "designs/ldpc_tile.json"

[files]
synth = "build/ldpc_tile/1_synth.v"
def = "build/ldpc_tile/6_final.def"
gds = "build/ldpc_tile/6_final.gds"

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
