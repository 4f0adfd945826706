"""Prepare the tile's layout for the top's GDS merge, in KLayout's Python module.

The tile's standard cells are left empty, so that they take the layouts that the merge reads from the
kit, and the tile's other cells (its vias) take the tile's name as a prefix, so that none of them adds
shapes to a cell of the top's own.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the tile's layout")
    parser.add_argument("--cells", nargs="+", required=True, help="layouts of the kit's cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = set()
    for path in args.cells:
        layout = db.Layout()
        layout.read(path)
        kit.update(cell.name for cell in layout.each_cell())

    tile = db.Layout()
    tile.read(args.gds)
    top = tile.cell(args.top)
    if top is None:
        sys.exit(f"tile_gds.py: no cell {args.top} in {args.gds}")

    emptied = 0
    renamed = 0
    for cell in list(tile.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in kit:
            cell.clear()
            emptied += 1
        else:
            cell.name = f"{args.top}_{cell.name}"
            renamed += 1

    tile.write(args.out)
    print(f"tile_gds.py: {args.out} with {emptied} kit cells left to the merge and {renamed} cells renamed")


if __name__ == "__main__":
    main()
