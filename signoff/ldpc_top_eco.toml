include = ["signoff/ldpc_top.limits.toml", "flow/top/power_sources.toml"]
design = "designs/ldpc_top.json"

# The build folder, which -D build=FOLDER points at a saved copy of a layout.
[vars]
build = "build"

# Release 1.1's top layout as it stands, streamed again with the tile after its ECO. Runs from the
# patched copy of the tree, after the tile's ECO run has passed.
[files]
synth = "$build/ldpc_top/1_synth.v"
def = "$build/ldpc_top/6_final.def"
gds = "$build/ldpc_top_eco/6_final.gds"

# UNCHANGED TOP
# The layout above is release 1.1's own DEF, which the command will not compare with itself, and the
# command cannot read the router's database, so the start is the netlist that the flow wrote from
# release 1.1's final top database. Placement, wires and pins are release 1.1's by the file named.
[frozen]
start = "$build/ldpc_top/6_final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the tile's ECO is metal only inside the tile, so the top keeps release 1.1's netlist and layout and only its GDS takes the tile's new layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# HARDENED TILE
[[macro]]
name = "ldpc_tile"
lef = "$build/ldpc_tile_eco/views/ldpc_tile.lef"
gds = "$build/ldpc_tile_eco/6_final.gds"
report = "$build/signoff/ldpc_tile_eco/report.json"
lib = { slow = "$build/ldpc_tile_eco/views/ldpc_tile_SS.lib", typical = "$build/ldpc_tile_eco/views/ldpc_tile_TT.lib", fast = "$build/ldpc_tile_eco/views/ldpc_tile_FF.lib" }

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
hold = { scan_en = 0, "slice[0].u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, its chains and the lockup latch that closes each chain are added by the flow after synthesis; the latches feed tile 0's scan inputs, which the tile reads only while scan_en is high"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain ends in a lockup latch that holds its last bit for half a shift period"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register slave never inserts a wait state and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is taken as a word access, so the byte address and hsize are not read; htrans[0] only tells SEQ from NONSEQ; only ENABLE's eight bits and SNAPSHOT's bit 0 are writable"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.enable_q", "u_ahb.request_q", "u_counters.ack_q"]
reason = "the ENABLE bits and the snapshot request enter clk, and the acknowledge enters hclk, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_counters.shadow_q"]
to = ["u_ahb.copy_q"]
reason = "the shadows hold still from the acknowledge's rise until the request falls, and hclk loads its copies only while the synchronised acknowledge is high"
