# One shift phase alone (-D phase=0 to 3) on release 1.1's top around the tile after its ECO, as
# signoff/ldpc_top-shift-phase.toml runs it on release 1.1.
include = ["signoff/ldpc_top_eco.toml"]
name = "ldpc_top_eco-shift-phase$phase"

[vars]
phase = "0"

[power]
mode = "shift"
workload = "test=shift +shift_phase=$phase"
from_ns = "phase_from_ns"
to_ns = "phase_to_ns"
macro_mw.ldpc_tile = 10.134
