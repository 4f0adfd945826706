# The shift workload: every chain shifting random patterns, for the static drop of the shift mode.
include = ["signoff/ldpc_tile.toml"]
name = "ldpc_tile-shift"

[power]
mode = "shift"
workload = "test=shift"
