# The shift workload on the tile after its ECO, as signoff/ldpc_tile-shift.toml runs it on release 1.1's.
include = ["signoff/ldpc_tile_eco.toml"]
name = "ldpc_tile_eco-shift"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
