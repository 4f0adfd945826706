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

Release 1.5. Every figure below comes from run 056 on a clean clone of commit 9c2630a with an empty
build folder: the flows of both levels from RTL to GDS, `make handoff handoff-check`, `make signoff`,
which signed off both levels and ran every one of the project's own scripts, `make
flat-timing-both-levels`, `make power` and `signoff run --release` on both levels. The tile is
release 1.3's, equal by hash (`make tile-hash`). [doc/release.rst](doc/release.rst) gives what
changed against release 1.4 and how the earlier releases are rebuilt at their own commits.

| target | specification | tile | top | source |
|---|---|---|---|---|
| clock, SS 0.63 V 100 C | 677.9 ps (1.475 GHz) | setup +29.6 ps, every mode | setup +14.4 ps, every mode | sign-off |
| hold, FF | >= 0 | +10.0 ps | +6.7 ps | sign-off |
| throughput | 472 Gb/s a tile, 3,776 Gb/s | 566.46 Gb/s | 4,531.6 Gb/s | bench workload runs |
| parity latency | <= 7 cycles at the tile | 5 cycles | 9 cycles pin to pin | bench |
| loop closing | <= 5 cycles | 2 cycles | | specification, bench back_to_back |
| skew within a tile | 60 ps | 18.0 ps (sign-off), 36.2 ps SS, 28.5 ps TT, 26.1 ps FF over every register clock pin (own script) | | sign-off, `make ldpc_tile-skew` |
| skew across the hierarchy | 120 ps | | 83.5 ps SS, 67.1 ps FF over every register of both levels | `make flat-timing` |
| flat timing across the hierarchy | setup and hold met | | against the top's register: setup +15.3 ps at SS, hold +5.3 ps at FF; against both levels' registers: setup +4.4 ps at SS, hold +5.3 ps at FF; shift met | `make flat-timing`, `make flat-timing-both-levels` |
| `clk` latency at the top's registers | (aim of release 1.1: at most 425 ps at SS) | insertion 201.7 ps mean at SS | 401.9 ps mean at SS, 255.9 ps at FF | sign-off |
| SLVT share | <= 28% | 0% | 0% | `checks/vt_share.py` |
| utilization | 62% routed | 62.4% | | sign-off |
| outline (routed) | tile 7,713 um2, top 99,129 um2 (locked) | 62.1 x 124.2 um, 7,712.8 um2 | 176.256 x 562.41 um, 99,128 um2; no shape past it at either level | sign-off goals, `make handoff-check` |
| channels between tiles | <= 12 um | | 11.82 um between columns, 11.736 um between rows | floorplan |
| scan chains | 8 a level, within 5% | 8 of 526 to 527 flops, spare flops included | 8 of 1,533 flops, spare flops included | floorplan check, chain order |
| static drop, functional | 3% a rail at 1.25 x power, both levels summed (0.8% tile, 1.6% top at 1 x) | 0.425% at 29.15 mW | 1.219% at 280.75 mW (own 47.59 mW, spares 0.11 mW of it); 2.054% summed at 1.25 x | sign-off, `make power`, [doc/power.rst](doc/power.rst) |
| static drop, shift | as above | 0.116% at 10.2 mW | 0.425%; 0.676% summed at 1.25 x; phase 0's window 2.702% summed at 1.25 x (upper bound) | `signoff/LEVEL-shift.toml`, `make power` |
| router markers | 0 | 0 | 0 | flow, sign-off |
| spare cells | clusters on a grid, fixed (tile 32, top one every 40 um of strip and channel) | 32 clusters of 14 cells, 448 cells, 64.9 um2; every cell within 13.21 um of a spare of each kind | 59 clusters of 9 cells, 531 cells, 63.7 um2; every cell within 22.95 um of a spare of each kind | `make spare-cells-LEVEL`, [doc/spec.rst](doc/spec.rst) |
| edge pins | no abstract obstruction within a pin's end-of-line keepout | 0 pin shapes (362 in release 1.2) | 0 pin shapes (4,101 in release 1.3) | `make lef-keepout`, sign-off routing |
| cells | 36,000 a tile, 29,000 top, 317,000 in all | 25,137 synthesized, 28,834 placed and 448 spare | 25,381 synthesized, 46,988 placed, 8,173 of them hold delay cells, and 531 spare | sign-off, final DEF |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS | `signoff run` |

![Top layout, routed (release 1.5's final layout, run 056; make ldpc_top-images): eight tiles in four rows of two, pipeline strips west, middle and east, register slave and test control in the south strip, clk entering the west edge](doc/images/ldpc_top_routed.png)

![Hold delay cells of the top in red, release 1.3 (20,089) and release 1.5 (8,173), from the final DEFs (make hold-image)](doc/images/ldpc_top_hold_cells_1_3.png) ![](doc/images/ldpc_top_hold_cells.png)

![Spare-cell clusters of both levels (release 1.3's final layouts, where release 1.5's spares stand too; make spare-images), drawn larger than they are: the tile's 4 by 8 grid, and the top's clusters along its strips and channels](doc/images/ldpc_tile_spares.png) ![](doc/images/ldpc_top_spares.png)

## Status

**Release 1.5 is signed off at both levels** (run 056). It gives every clock gate of the top
`scan_en` as its test enable, as the tile's gates have: the gates are open in shift and follow their
enables in capture, so a capture pattern sees a stuck enable, and with `clk` and `hclk` running in
capture the block works as in function mode (design review, finding E1). Before, the top's 42 gates
took `test_mode`, and in capture the block counters counted every clock. The top bench's capture run
fails on release 1.4's RTL at its first BLOCKS read and passes on release 1.5's. The change moved
the top's placement, and the tree builder then left seven large gates whole, which made the tree 85 ps
later and the first hold pass fail (run 055); the flow now splits each large gate into copies by
register group before the tree is built. The start and valid registers' clock buffers are held
within sign-off's port skew bound, which the first release attempt missed by 5.4 ps (run 056). The
tile is release 1.3's. The plan's review findings are in [doc/design_review.rst](doc/design_review.rst).

SIGNOFF PASS came at the tile (27 checks) and the top (29), and every own script passed, the tile
hash against release 1.3, the scan shift simulation through every chain, the four-state reset
simulation, the amendment check, the gate checks with their capture rule, the exception wiring with
`scan_en` on every gate, the spare-cell and pin keepout checks on both abstracts among them. `signoff
run --release` passed on both levels (28 and 30 checks, each record compared), and every hand-off check passed.
`signoff/pending` lists nothing open.

Release 1.4 (run 054: the top's hold delay cells and drop at their causes, the top's pin access),
release 1.3 (run 051, amended table in the RTL, spare cells, tile pin access), release 1.2 (run 048,
amended table by a metal-only ECO of release 1.1's tile) and release 1.1 (run 046c, `clk` on the west
edge, LVT trees at both levels, hold repair at global route) are rebuilt at their own commits; the release notes give the commands, and run 049 rebuilt release 1.2 from an empty
build folder. The closure of release 1.0 is told in run records 018, 028, 029 and 033 to 037.

Closed: both benches with 100% line and branch coverage and mutants over the bars; equivalence of
both levels' routed netlists to the RTL; the floorplan and scan targets, routing layers and SLVT
share; skew within the tile and across the hierarchy; flat timing in both readings, against the top's
own register and against both levels' registers; the static drop of both levels for both workloads;
the wiring behind the top's false paths inside one clock (`make exception-premises`); the scan shift
simulation through every chain and the four-state reset simulation on the routed netlists; the clock
gate checks (`make gate-checks`); the spare cells of both levels and both levels' pin keepouts; the
tile's equality with release 1.3 (`make tile-hash`); the
hand-off views and their checks, both levels' GDS inside their outlines and the reference register
within 1 ps of the mean included (`make handoff`, `make handoff-check`,
[doc/integration.rst](doc/integration.rst)); and `signoff run --release` on both levels.

Missed aims and known weaknesses, none of which a check fails on:

- The top's own functional power is 47.59 mW (0.11 mW of it the spare cells), against the aim of
  45.2 mW at most; release 1.4 drew 46.61, release 1.3 47.79 and release 1.2 45.14. Against release
  1.4 the clock gate cells draw 0.45 mW more (708 cells, the flow's and the builder's copies, against
  446), the hold delay cells 0.30 mW more and the tree's buffers 0.25 mW more (run 056). Two attempts
  at recovery failed: power recovery after the hold repair changed almost no cell (run 053), and
  copies without the builder's own gave a tree of 680 buffers, 105 ps later at the tree stage (run 056).
- The top holds 8,173 hold delay cells, 173 over release 1.4's aim of 8,000 (7,585 in release 1.4):
  the framer registers lie 7.5 ps after the port budgets' reference at FF at the median, where they
  lay 10 ps ahead of it in release 1.4 (run 056). The count depends on whether the first hold pass
  completes, which moved it by thousands on changes of a few ps (runs 053 and 055); the gate copies
  take one cause of that out of the tree builder's hands.
- Flat timing against the top's register holds by +5.3 ps at FF, 0.1 ps under release 1.3's +5.4
  ps, which release 1.4 aimed to keep (+5.6 ps there).
- The start and valid registers of the tile rows take no clock gate and sit up to 90 ps ahead of the
  gated registers in the tree; their ports' setup rests on the clock buffers that the tree stage
  puts before them, which may take them at most 25 ps after the port registers' mean (runs 053 and
  056).
- Flat timing against both levels' registers is +4.4 ps setup at SS, +5.3 ps hold at FF; it is
  reported, not judged.
- The tile's global route passes with little margin. The amended table alone, and again with the
  spare cells, overflowed by one or two tracks after repair until global placement aimed at 85% of the
  adjusted capacity (run 050). Each side edge keeps a single M5 track on which the pins' wires drop.
- The spare lists stand in the settings that both the flow and the spare check read, so the check is
  no independent reference for the lists; the specification records them.
- The rows of tiles are not balanced by construction: in the final layout the tiles' registers lie 0
  to 19 ps after the top's mean at SS and 10 ps before to 7 ps after it at FF, since the balance
  buffers are chosen on estimates. A hand-built trunk was tried and made the tree builder delay the top's registers (run
  043).
- Six mutants of the top and two of the tile survive the sign-off command's benches, which may not
  look inside the design. The gate checks catch seven of them from the specification; the eighth
  (top 105) cannot be caught at the top (doc/verification.rst).
- The drop in the window after shift phase 0's edge counts all eight tiles as shifting, since the
  sign-off command gives every copy of a hardened block one power. That upper bound puts the top at
  2.12% at 1.25 times the power, over its 2.0% share, while both levels sum to 2.70%, under 3%. The
  peak current at the phase edges is not analysed (doc/power.rst).
- Electromigration on the clock trunks is not checked: the kit gives no current limits (design
  review C10).
- CI gives a level's function checks one second run when the sign-off command fails to start a bench
  script it has just written ("Text file busy", seen once under load).

RTL freeze was declared at commit 5bb2b3b. Four later RTL changes carry their reasons in their
commit messages: input stage 1 registers the framer pins with no logic in between (run 016's timing
report, commit 1ea413f), the top's lockup latches moved from the RTL into the scan stitching
(sign-off's equiv and rtl checks, commit 990a977), the amended code table of release 1.3 (commit
177e987), and the top's clock gates on `scan_en` of release 1.5 (design review E1, commit eb7e967).

## Size

The placed total over both levels is 8 x 28,834 + 46,988 = 277,660 cells, and 4,115 spare cells
(8 x 448 + 531) make it 281,775 (run 056). That is 11% under the estimate of 317,000 and 1% over the
corrected planned size of about 279,000 (8 x 29,000 for the tiles and 47,000 for the top). The tile
lies 166 cells under its planned 29,000 and the top 12 under its planned 47,000, 8,173 of its cells
hold delay cells (release 1.3's top lay 11,900 over, nearly all of them hold delay cells). Nothing
is padded and no function is cut. The estimate took
36,000 cells a tile at P = 5 with a staged rotate shifter. P stands at 6, the top of its range (24,541
cells at the first synthesis against 22,854 at P = 5), and each rotator selects among its lane's five
fixed shifts with a one-hot AND-OR per output bit, which saves roughly 3 cells a bit over a six-level
staged shifter, about 4,600 cells a tile. The corrected planned size counts the synthesized cells and
the 14% that scan, the tree and repair add at the tile, and the top's 25,381 synthesized cells with
its hold delay cells and port buffers.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs, for each level, the sign-off command's lock, design, bench, coverage and mutant checks, the
flow at full size through detailed routing, the early sign-off run on the routed DEF, equivalence of
the routed netlist to the RTL, the floorplan, scan, routing-layer, SLVT and spare-cell checks, the
slack check against `signoff/pending` (setup, hold, router markers), both abstracts' pin
keepouts, the code table's generated files and the amended entry on the model, the check of the
wiring behind the top's timing exceptions, the clock gate checks of both benches on the RTL (`make
gate-checks`), and each own check once on a bad input. `make signoff` rebuilds both levels to GDS and
runs the whole sign-off command on each, the tile first, then the project's own scripts (tile skew at
every corner, flat timing across the hierarchy, the scan shift simulation, the four-state reset
simulation, the exception wiring, the gate checks, the spare cells, the pin keepouts, the amendment
check on the final tile netlist and the tile's hashes against release 1.3's). After a change that moves the sign-off figures, `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, which the sign-off command's record check compares
against.

Other targets: `make LEVEL-STAGE` for one stage (for example `make ldpc_tile-route`, or `make
ldpc_top-eco` for the top's repair on its routed extraction), `make LEVEL-views` for the tile's LEF
and Liberty views, `make LEVEL-gds`, `make LEVEL-equiv`, `make LEVEL-images` and `make spare-images` for
the pictures, `make ldpc_top-ir` for the grid-only drop of the top, `make power` (after `make signoff`)
for the power and drop runs of both workloads at both levels, the shift phases, the drop maps and the
sums over the levels, and `make flat-timing-both-levels` for the flat reading against both levels'
registers. `make spare-cells-LEVEL` checks a level's spare clusters in its final layout, `make
lef-keepout` both abstracts' pin keepouts, `make amendment-check` the amended code table entry on the
model and the final tile netlist, and `make tile-hash` the tile's final DEF and views against release
1.3's. `make ldpc_top-hold-classes` counts the top's hold delay cells by path class and `make
hold-image` draws them. `make ldpc_tile-equiv-release RELEASE_NETLIST=PATH` proves the
synthesized tile equal to an earlier release's tile netlist. `make handoff` writes the views for chip
integration (GDS, LEF, Liberty, netlists, SPEF, SDC of each mode, the spare-cell list, with a manifest)
into `build/handoff/`, and `make handoff-check` checks each of them once; the integration notes
describe them. A stage is redone when the content of its inputs changes. `build/` holds every result
and is never committed. Earlier releases are rebuilt at their own commits, as
[doc/release.rst](doc/release.rst) describes.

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
| `mk/` | make rules of the top level, the hand-off views and the power runs |
| `checks/` | the project's own checks and the CI and sign-off make rules |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions that the sign-off command reads |
| `runs/` | run table, run records and the sign-off record |
| `doc/` | specification, interface, integration notes, design review, verification, power, release notes |
| `tools/` | tool include, synthesis script, hooks, equivalence and simulation rules |
