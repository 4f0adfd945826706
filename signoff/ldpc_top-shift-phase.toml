# One shift phase alone (-D phase=0 to 3): the shift workload's power by phase, and the drop at the worst.
include = ["signoff/ldpc_top.toml"]
name = "ldpc_top-shift-phase$phase"

[vars]
phase = "0"

# The bench clocks only this phase for 64 shift cycles, between the two figures. Each tile counts at its
# own shift power, as in signoff/ldpc_top-shift.toml.
[power]
mode = "shift"
workload = "test=shift +shift_phase=$phase"
from_ns = "phase_from_ns"
to_ns = "phase_to_ns"
macro_mw.ldpc_tile = 10.149
