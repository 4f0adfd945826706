# The shift workload: every chain shifting random patterns, for the static drop of the shift mode.
include = ["signoff/ldpc_top.toml"]
name = "ldpc_top-shift"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
