# The shift workload: every chain shifting random patterns, for the static drop of the shift mode.
include = ["signoff/ldpc_tile.toml"]
name = "ldpc_tile-shift"

# The window holds the whole cycles of the shift alone, without the chains encoded before and after it.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
