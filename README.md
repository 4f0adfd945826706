# SC-LDPC encoder

The block computes the parity of a spatially coupled, quasi-cyclic LDPC code (64-bit circulants, 30
information and 5 parity columns a block, coupling memory 2) for eight interleaved codeword streams of
a coherent optical DSP. It is built in ASAP7 at 1.475 GHz as two levels: `ldpc_tile`, which encodes
one stream at 6 columns a cycle and is hardened once and placed eight times, and `ldpc_top`, which
holds the tiles, their input and output pipelines, a 32-bit AHB-Lite register slave with enables and
block counters, and the test controller. The specification is [doc/spec.rst](doc/spec.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the integration notes are in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Tile figures come from its whole sign-off run on its rebuilt layout (run 030, the layout of run 012
rebuilt bit for bit, with the abstract of run 030). Top figures come from run 032 (commit c6de9a6),
rebuilt from synthesis by the committed flow, and its whole sign-off run.

| target | specification | tile | top | source |
|---|---|---|---|---|
| clock, SS 0.63 V 100 C | 677.9 ps (1.475 GHz) | setup +10.2 ps, every mode | setup +6.5 ps (func and capture; `scan_in[7]` into a scan input), every mode | sign-off |
| hold, FF | >= 0 | +5.5 ps | +0.1 ps (func; a framer bit into input stage 1) | sign-off |
| throughput | 472 Gb/s a tile, 3,776 Gb/s | 566.46 Gb/s | 4,531.6 Gb/s | bench workload runs |
| parity latency | <= 7 cycles at the tile | 5 cycles | 9 cycles pin to pin | bench |
| loop closing | <= 5 cycles | 2 cycles | | specification, bench back_to_back |
| skew within a tile | 60 ps | 16.2 ps (sign-off), 39.9 ps SS, 30.1 ps TT, 24.8 ps FF over every register clock pin (own script) | | sign-off, `make ldpc_tile-skew` |
| skew across the hierarchy | 120 ps | | 64.3 ps SS, 59.4 ps FF over every register of both levels | `make flat-timing` |
| flat timing across the hierarchy | setup and hold met | | setup +4.8 ps at SS, hold +4.3 ps at FF (func and capture); shift met | `make flat-timing` |
| SLVT share | <= 28% | 0% | 0% | `checks/vt_share.py` |
| utilization | 62% routed | 61.3% | | sign-off |
| outline (routed) | tile 1:2 | 62.1 x 124.2 um, 7,712.8 um2 | 176.256 x 562.41 um, 99,128 um2 | sign-off, floorplan |
| channels between tiles | <= 12 um | | 11.82 um between columns, 11.736 um between rows | floorplan |
| scan chains | 8 a level, within 5% | 8 of 522 to 523 flops | 8 of 1,525 to 1,526 flops | floorplan check |
| static drop, functional | 3% a rail at 1.25 x power, both levels summed (0.8% tile, 1.6% top at 1 x) | 0.388% at 29.1 mW | 1.22% at 278.5 mW; 2.00% summed at 1.25 x | sign-off, `make power`, [doc/power.rst](doc/power.rst) |
| static drop, shift | as above | 0.106% at 10.1 mW | 0.424% at 102.4 mW; 0.66% summed at 1.25 x; phase 0's window 2.65% summed at 1.25 x (upper bound) | `signoff/LEVEL-shift.toml`, `make power` |
| router markers | 0 | 0 | 0 | flow, sign-off routing |
| cells | 36,000 a tile, 29,000 top, 317,000 in all | 25,058 synthesized, 28,819 placed | 25,388 synthesized, 65,643 placed with 8 tiles | sign-off, synthesis |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS | `signoff run` |

![Top layout, routed (run 032): eight tiles in four rows of two, pipeline strips west, middle and east, register slave and test control in the south strip](doc/images/ldpc_top_routed.png)

## Status

**Both levels are signed off.** The tile's whole sign-off run gives SIGNOFF PASS in func, shift
and capture at SS, TT and FF (run 030, with the figures of run 012), and so does the top's, with the
hardened tile (run 032, commit c6de9a6). `signoff/pending` lists nothing open. The closure of the top
is told in run records 018, 028 and 029: input stage 1 without logic behind the framer pins, hold
repair of the port paths at global route, a scripted ECO stage on the routed extraction that trims
the port paths' delay cells and rebalances the tiles, buffers at the input pins, the clock muxes'
select repaired, the lockup latches added by the stitching, bounded shift crossings and a tile
abstract with real metal along its edge.

Closed: both benches with 100% line and branch coverage and mutants over the bars, equivalence of
both levels' routed netlists to the RTL (the top's by way of its placed netlist and the one after the
tree), the floorplan and scan targets, routing layers, SLVT share, skew within the tile and across the
hierarchy, flat timing, the static drop of both levels for both workloads, and the wiring that the
top's false paths inside one clock rest on (`make exception-premises`, doc/verification.rst). The
scan shift simulation (`make scan-shift`) and the four-state reset simulation (`make
reset-four-state`) pass on the routed netlists of the tile and the top (run 032).

Known weaknesses, none of which a check fails on:

- The top's hold at FF passes by 0.1 ps, on a framer bit into input stage 1; the flow, which times
  both corners in one session, reads that bit about 5 ps better.
- The top carries about 14,100 hold delay cells, where the plan hoped for few. Each framer bit needs
  its delay between a hold bound at FF and a setup bound at SS about a tenth of the tree's latency
  apart.
- The route before the ECO stage can miss setup by up to 50 ps (run 024), and the stage carries the
  closure.
- Tiles 6 and 7 lie 12 to 21 ps after the top's mean clock arrival, with no balance buffer to take out.
- The drop in the window after shift phase 0's edge counts all eight tiles as shifting, since the
  sign-off command gives every copy of a hardened block one power. That upper bound puts the top over
  its 2.0% share, while the sum of both levels stays under 3%. The peak current at the phase edges is
  not analysed (doc/power.rst).
- CI gives a level's function checks one second run when the sign-off command fails to start a bench
  script it has just written ("Text file busy", seen once under load).

RTL freeze was declared at commit 5bb2b3b. Two later RTL changes carry their reasons in their commit
messages: input stage 1 registers the framer pins with no logic in between (run 016's timing
report, commit 1ea413f), and the top's lockup latches moved from the RTL into the scan stitching
(sign-off's equiv and rtl checks, commit 990a977).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs, for each level, the sign-off command's lock, design, bench, coverage and mutant checks, the
flow at full size through detailed routing, the early sign-off run on the routed DEF, equivalence of
the routed netlist to the RTL, the floorplan, scan, routing-layer and SLVT checks, the slack check
against `signoff/pending` (setup, hold, router markers), the check of the wiring behind the top's
timing exceptions, the clock gate checks of both benches on the RTL (`make gate-checks`), and each
own check once on a bad input. `make signoff` rebuilds both levels to GDS and runs the whole sign-off
command on each, the tile first, then the project's own scripts (tile skew at every corner, flat
timing across the hierarchy, the scan shift simulation, the four-state reset simulation, the
exception wiring and the gate checks).

Other targets: `make LEVEL-STAGE` for one stage (for example `make ldpc_tile-route`, or `make
ldpc_top-eco` for the top's repair on its routed extraction), `make LEVEL-views` for the tile's LEF
and Liberty views, `make LEVEL-gds`, `make LEVEL-equiv`, `make LEVEL-images` for the pictures,
`make ldpc_top-ir` for the grid-only drop of the top, `make power` for the power and drop runs of both
workloads at both levels, the shift phases, the drop maps and the sums over the levels. `make handoff`
writes the views for chip integration (GDS, LEF, Liberty, netlists, SPEF, SDC of each mode, with a
manifest) into `build/handoff/`, and `make handoff-check` checks each of them once; the integration
notes describe them. A stage is redone when the content of its inputs changes. `build/` holds every
result and is never committed.

## Tools

The project needs the `signoff` command (the sign-off checks; only its SIGNOFF PASS counts as signed
off), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout with its
Python module, Verilator and Python 3.11. Synthesis, place and route, simulation and equivalence run on
the tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which
tool runs each step; everything that names them lies in `tools/`. The flow scripts in `flow/` and the
constraints in `constraints/` use OpenROAD's commands only.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `ldpc_code_pkg.sv` is generated by `model/code_table.py` |
| `tb/` | the two level benches, the shared reference package and the clock gate monitor |
| `model/` | code table generator, reference model, vector generator |
| `tests/cases/` | vectors written by the model, and the faults of the gate checks |
| `constraints/` | SDC of both levels, modes func, shift and capture |
| `flow/` | stage scripts (`flow/tile/`, `flow/top/` for each level's own) |
| `mk/` | make rules of the top level and of the hand-off views |
| `checks/` | the project's own checks and the CI and sign-off make rules |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions that the sign-off command reads |
| `runs/` | run table, run records and the sign-off record |
| `doc/` | specification, interface, integration notes, design review, verification |
| `tools/` | tool include, synthesis script, hooks, equivalence and simulation rules |
