# The shift workload: every chain shifting random patterns, for the static drop of the shift mode.
include = ["signoff/ldpc_top.toml"]
name = "ldpc_top-shift"

# Each tile counts at the power of the tile's own shift run (signoff/ldpc_tile-shift.toml), since the
# command's default for a hardened block is its functional run. make power-budget fails when they differ.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
macro_mw.ldpc_tile = 10.149
