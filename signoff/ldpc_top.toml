include = ["signoff/ldpc_top.limits.toml", "flow/top/power_sources.toml"]
design = "designs/ldpc_top.json"

# The build folder, which -D build=FOLDER points at a saved copy of a layout.
[vars]
build = "build"

[files]
synth = "$build/ldpc_top/1_synth.v"
def = "$build/ldpc_top/6_final.def"
gds = "$build/ldpc_top/6_final.gds"

# HARDENED TILE
[[macro]]
name = "ldpc_tile"
lef = "$build/ldpc_tile/views/ldpc_tile.lef"
gds = "$build/ldpc_tile/6_final.gds"
report = "$build/signoff/ldpc_tile/report.json"
lib = { slow = "$build/ldpc_tile/views/ldpc_tile_SS.lib", typical = "$build/ldpc_tile/views/ldpc_tile_TT.lib", fast = "$build/ldpc_tile/views/ldpc_tile_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_top.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and chains are added by the flow after synthesis"
