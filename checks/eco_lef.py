import argparse
import sys

import klayout.db as db

MACRO_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")


class Unread(Exception):
    pass


def fail(message):
    print(f"ECO LEF FAIL: {message}")
    sys.exit(1)


# ABSTRACT
# The macro's statements, pins and shapes in database units; a statement that is not read stops the check.
def read_abstract(path, macro):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unread(f"cannot read {path}: {error}")
    units = None
    header = {}
    pins = {}
    obstructions = []
    inside = False
    found = False
    pin = None
    shapes = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        if not inside:
            if words[:2] == ["MACRO", macro]:
                inside = found = True
            elif words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            continue
        if units is None:
            raise Unread(f"{where}: no database units before the macro")
        scale = units

        def dbu(text):
            return round(float(text) * scale)

        if pin is None and shapes is None:
            if words[0] in MACRO_KEYS:
                header[words[0]] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise Unread(f"{where}: pin {pin} is given twice")
                pins[pin] = {"keys": {}, "shapes": []}
            elif words == ["OBS"]:
                shapes = obstructions
                layer = None
            elif words == ["END", macro]:
                inside = False
            else:
                raise Unread(f"{where}: {line.strip()}")
        elif shapes is None:
            if words[0] in PIN_KEYS:
                pins[pin]["keys"][words[0]] = " ".join(word for word in words[1:] if word != ";")
            elif words == ["PORT"]:
                shapes = pins[pin]["shapes"]
                layer = None
            elif words == ["END", pin]:
                pin = None
            else:
                raise Unread(f"{where}: {line.strip()}")
        else:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer is not None and len(words) == 6 and words[5] == ";":
                box = db.Box(dbu(words[1]), dbu(words[2]), dbu(words[3]), dbu(words[4]))
                shapes.append((layer, box))
            elif words == ["END"]:
                shapes = None
            else:
                raise Unread(f"{where}: {line.strip()}")
    if not found:
        raise Unread(f"{path} has no macro {macro}")
    if inside or pin is not None or shapes is not None:
        raise Unread(f"{path} ends inside the macro")
    return units, header, pins, obstructions


def regions(shapes):
    layers = {}
    for layer, box in shapes:
        layers.setdefault(layer, db.Region()).insert(box)
    for region in layers.values():
        region.merge()
    return layers


def differences(old_shapes, new_shapes):
    old = regions(old_shapes)
    new = regions(new_shapes)
    found = {}
    for layer in sorted(set(old) | set(new)):
        region = old.get(layer, db.Region()) ^ new.get(layer, db.Region())
        if not region.is_empty():
            found[layer] = region
    return found


# TOP LAYOUT
# The top's own wires, pins and vias on each layer, near the tiles, without the cells placed in it.
class Top:
    def __init__(self, def_file, lefs, macro):
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = lefs
        options.lefdef_config.read_lef_with_def = False
        self.layout = db.Layout()
        self.layout.read(def_file, options)
        self.cell = self.layout.top_cell()
        self.vias = [cell.cell_index() for cell in self.layout.each_cell() if cell.name.upper().startswith("VIA")]
        self.tiles = [(instance.property(1) or str(instance.trans.disp), instance.trans)
                      for instance in self.cell.each_inst() if instance.cell.name == macro]
        if not self.tiles:
            raise Unread(f"{def_file} places no {macro}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            name = self.layout.get_info(index).name
            base, _, purpose = name.partition(".")
            if purpose != "LABEL":
                self.layers.setdefault(base, []).append(index)

    def shapes(self, layer, box):
        found = db.Region()
        for index in self.layers.get(layer, []):
            shapes = db.RecursiveShapeIterator(self.layout, self.cell, index, box, False)
            shapes.unselect_all_cells()
            shapes.select_cells([self.cell.cell_index()] + self.vias)
            found.insert(shapes)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the abstract that the top was built with")
    parser.add_argument("--new", required=True, help="the abstract after the ECO")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top-def", required=True, help="the top's routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEF")
    parser.add_argument("--clearance", type=float, required=True, help="um kept between a difference and a top shape")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    try:
        old_units, old_header, old_pins, old_obstructions = read_abstract(args.old, args.macro)
        new_units, new_header, new_pins, new_obstructions = read_abstract(args.new, args.macro)
    except Unread as error:
        fail(error)

    # MACRO AND PINS
    faults = []
    if old_units != new_units:
        faults.append(f"database units {new_units} in place of {old_units}")
    if old_header != new_header:
        faults.append(f"macro statements {new_header} in place of {old_header}")
    for pin in sorted(set(old_pins) ^ set(new_pins)):
        faults.append(f"pin {pin} only in {args.old if pin in old_pins else args.new}")
    for pin in sorted(set(old_pins) & set(new_pins)):
        if old_pins[pin]["keys"] != new_pins[pin]["keys"]:
            faults.append(f"pin {pin}: {new_pins[pin]['keys']} in place of {old_pins[pin]['keys']}")
    if faults:
        for fault in faults[:args.show]:
            print(f"  {fault}")
        fail(f"{len(faults)} differences in the macro's statements or pins")

    # SHAPES
    changed = []
    for pin in sorted(old_pins):
        for layer, region in differences(old_pins[pin]["shapes"], new_pins[pin]["shapes"]).items():
            changed.append((f"pin {pin}", layer, region))
    for layer, region in differences(old_obstructions, new_obstructions).items():
        changed.append(("obstruction", layer, region))
    shapes = sum(len(old_pins[pin]["shapes"]) for pin in old_pins) + len(old_obstructions)
    if not changed:
        print(f"{args.new} covers the same areas as {args.old} on every layer: {len(old_pins)} pins, {shapes} shapes")
        print("ECO LEF PASS")
        return
    area = sum(region.area() for _, _, region in changed) / old_units ** 2
    layers = sorted({layer for _, layer, _ in changed})
    print(f"{args.new} differs from {args.old} in {len(changed)} pin or obstruction areas on "
          f"{', '.join(layers)}, {area:.4f} um2 in all")

    # AGAINST THE TOP
    try:
        top = Top(args.top_def, args.lef + [args.new], args.macro)
    except Unread as error:
        fail(error)
    except RuntimeError as error:
        fail(f"cannot read {args.top_def}: {error}")
    if round(top.layout.dbu * old_units, 9) != 1:
        fail(f"{args.top_def} is read at {top.layout.dbu} um, the abstracts at {1 / old_units} um")
    clearance = round(args.clearance * old_units)
    misses = []
    for what, layer, region in changed:
        for name, placement in top.tiles:
            placed = region.transformed(placement).sized(clearance)
            near = top.shapes(layer, placed.bbox()) & placed
            if not near.is_empty():
                box = near.bbox()
                misses.append(f"{what} on {layer} in {name}: top shapes within {args.clearance:g} um from "
                              f"({box.left / old_units:g}, {box.bottom / old_units:g}) to "
                              f"({box.right / old_units:g}, {box.top / old_units:g})")
    if misses:
        for miss in misses[:args.show]:
            print(f"  {miss}")
        fail(f"{len(misses)} differences lie within {args.clearance:g} um of the top's shapes")
    print(f"every difference lies at least {args.clearance:g} um from the top's wires, pins and vias over "
          f"{len(top.tiles)} tiles")
    print("ECO LEF PASS")


if __name__ == "__main__":
    main()
