# The shift workload on release 1.1's top around the tile after its ECO, as signoff/ldpc_top-shift.toml
# runs it on release 1.1. Each tile counts at the power of signoff/ldpc_tile_eco-shift.toml.
include = ["signoff/ldpc_top_eco.toml"]
name = "ldpc_top_eco-shift"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
macro_mw.ldpc_tile = 10.134
