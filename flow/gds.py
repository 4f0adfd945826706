import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader options give the layer map; its LEF paths are relative to the DEF's
    # folder, so the LEF files are named here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The DEF reader leaves each cell as its LEF abstract. Those are emptied, and the cells' own
    # layouts are read into them. Vias keep the geometry the DEF gave them.
    placed = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA") and not cell.name.startswith("via"):
            cell.clear()
            placed.add(cell.name)
    for gds in args.gds:
        layout.read(gds)

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds.py: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    # Cells of the kit's files that the design does not use are dropped.
    used = {top.cell_index()} | set(top.called_cells())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    layout.write(args.out)
    print(f"gds.py: {args.out} with {len(placed)} cell masters under {args.top}")


if __name__ == "__main__":
    main()
