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

Release 1.0. Every figure below comes from run 041: `make signoff` on a clean clone at commit
a3ec58d, which rebuilt both levels from RTL to GDS, ECO stage included, and ran the whole sign-off
command on each level and every one of the project's own scripts. The drop figures come from run
040 (`make power`) on the same layouts. [doc/release.rst](doc/release.rst) gives what the release
contains.

| target | specification | tile | top | source |
|---|---|---|---|---|
| clock, SS 0.63 V 100 C | 677.9 ps (1.475 GHz) | setup +10.2 ps, every mode | setup +11.7 ps, every mode | sign-off |
| hold, FF | >= 0 | +5.5 ps | +4.7 ps (func; a framer bit into input stage 1) | sign-off |
| throughput | 472 Gb/s a tile, 3,776 Gb/s | 566.46 Gb/s | 4,531.6 Gb/s | bench workload runs |
| parity latency | <= 7 cycles at the tile | 5 cycles | 9 cycles pin to pin | bench |
| loop closing | <= 5 cycles | 2 cycles | | specification, bench back_to_back |
| skew within a tile | 60 ps | 16.2 ps (sign-off), 39.6 ps SS, 29.4 ps TT, 24.1 ps FF over every register clock pin (own script) | | sign-off, `make ldpc_tile-skew` |
| skew across the hierarchy | 120 ps | | 82.7 ps SS, 60.9 ps FF over every register of both levels | `make flat-timing` |
| flat timing across the hierarchy | setup and hold met | | setup +13.2 ps at SS, hold +4.4 ps at FF (func and capture); shift met | `make flat-timing` |
| SLVT share | <= 28% | 0% | 0% | `checks/vt_share.py` |
| utilization | 62% routed | 61.3% | | sign-off |
| outline (routed) | tile 7,713 um2, top 99,129 um2 (locked) | 62.1 x 124.2 um, 7,712.8 um2 | 176.256 x 562.41 um, 99,128 um2 | sign-off goals |
| channels between tiles | <= 12 um | | 11.82 um between columns, 11.736 um between rows | floorplan |
| scan chains | 8 a level, within 5% | 8 of 522 to 523 flops | 8 of 1,525 to 1,526 flops | floorplan check, chain order |
| static drop, functional | 3% a rail at 1.25 x power, both levels summed (0.8% tile, 1.6% top at 1 x) | 0.388% at 29.1 mW | 1.214% at 277.7 mW; 2.00% summed at 1.25 x | sign-off, `make power`, [doc/power.rst](doc/power.rst) |
| static drop, shift | as above | 0.106% at 10.1 mW | 0.424% at 102.4 mW; 0.66% summed at 1.25 x; phase 0's window 2.65% summed at 1.25 x (upper bound) | `signoff/LEVEL-shift.toml`, `make power` |
| router markers | 0 | 0 | 0 | flow, sign-off routing |
| cells | 36,000 a tile, 29,000 top, 317,000 in all | 25,058 synthesized, 28,819 placed | 25,380 synthesized, 54,836 placed | sign-off |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS | `signoff run` |

![Top layout, routed (run 037d, the layout of release 1.0): eight tiles in four rows of two, pipeline strips west, middle and east, register slave and test control in the south strip](doc/images/ldpc_top_routed.png)

## Status

**Both levels are signed off** in func, shift and capture at SS, TT and FF, and every own script
passes (run 041). `signoff/pending` lists nothing open. The closure of the top is told in run records
018, 028, 029 and 033 to 037. Since run 032 the flow's routed stages are extracted by the sign-off
extractor, so that the flow's final timing agrees with sign-off's within 2 ps in every mode (run 033),
and the ECO stage steps delay cells up where an endpoint holds short and setup has room (run 037).
Three attempts at the top's clock structure (an LVT tree, port registers clocked apart from the mean
as tree skew, tiles lagging the top) did not beat it and are recorded with their causes (runs 034 to
036).

Closed: both benches with 100% line and branch coverage and mutants over the bars; equivalence of
both levels' routed netlists to the RTL (the top's by way of its placed netlist and the one after the
tree); the floorplan and scan targets, routing layers and SLVT share; skew within the tile and across
the hierarchy; flat timing; the static drop of both levels for both workloads; the wiring behind the
top's false paths inside one clock (`make exception-premises`); the scan shift simulation through
every chain and the four-state reset simulation on the routed netlists; the clock gate checks
(`make gate-checks`); the hand-off views and their checks (`make handoff`, `make handoff-check`,
[doc/integration.rst](doc/integration.rst)); and `signoff run --release` on both levels
(SIGNOFF PASS at both levels in run 041, with 27 and 29 checks passed).

Missed aims and known weaknesses, none of which a check fails on:

- The top's hold at FF is +4.7 ps at sign-off, short of the 5 ps that the tile keeps. The worst
  framer bits have over 30 ps of setup left, but the ECO stage routes their nets again after it has
  judged them, which takes back about 3 ps (run 037).
- The top carries 16,408 hold delay cells, where review finding R3 hoped for few and the closure aimed
  at a few thousand. Every framer bit needs the 5% derates over the whole tree (about 34 ps at FF) and
  8 ps of uncertainty, more than the largest delay cell, because no clock path is credited against the
  register that the port budgets count from (run 035). The tree builder also places the tiles about
  15 ps earlier against the top at FF than at SS, so the parity out of the tiles needs delay at FF
  (run 036).
- After extraction the tiles' registers lie 9 to 21 ps after the top's mean at SS, and tiles 2 to 7
  carry no balance buffer that the ECO stage could remove. Read flat against the mean over both
  levels' registers instead of the top's own (`make flat-timing-both-levels`, reported and not
  judged), the framer bits miss setup at SS by 1.1 ps and the line mapper's outputs hold at FF by
  -0.0 ps.
- Six mutants of the top and two of the tile survive the sign-off command's benches, which may not
  look inside the design. The gate checks catch seven of them from the specification; the eighth
  (top 105) cannot be caught at the top (doc/verification.rst).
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

## Size

The placed total over both levels is 8 x 28,819 + 54,836 = 285,388 cells (run 041), 10% under the
estimate of 317,000. Nothing is padded and no function is cut. The estimate took 36,000 cells a tile
at P = 5 with a staged rotate shifter. P stands at 6, the top of its range (24,541 cells at the first
synthesis against 22,854 at P = 5), and each rotator selects among its lane's five fixed shifts with
a one-hot AND-OR per output bit, which saves roughly 3 cells a bit over a six-level staged shifter,
about 4,600 cells a tile. The corrected planned size is therefore 8 x about 29,000 for the tiles (the
synthesized 25,058 and the 15% that scan, the tree and repair add) and about 55,000 for the top, whose
25,380 synthesized cells carry 16,408 hold delay cells and the port buffers, about 287,000 in all.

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
exception wiring and the gate checks). After a change that moves the sign-off figures, `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, which the sign-off command's record check compares
against.

Other targets: `make LEVEL-STAGE` for one stage (for example `make ldpc_tile-route`, or `make
ldpc_top-eco` for the top's repair on its routed extraction), `make LEVEL-views` for the tile's LEF
and Liberty views, `make LEVEL-gds`, `make LEVEL-equiv`, `make LEVEL-images` for the pictures,
`make ldpc_top-ir` for the grid-only drop of the top, `make power` (after `make signoff`) for the power
and drop runs of both workloads at both levels, the shift phases, the drop maps and the sums over the
levels, and `make flat-timing-both-levels` for the flat reading against both levels' registers. `make handoff`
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
| `doc/` | specification, interface, integration notes, design review, verification, power, release notes |
| `tools/` | tool include, synthesis script, hooks, equivalence and simulation rules |
