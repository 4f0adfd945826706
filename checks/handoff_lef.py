import argparse
import re
import sys

import klayout.db as db

UNITS = 1000


def fail(message):
    print(f"HANDOFF LEF FAIL: {message}")
    sys.exit(1)


def dbu(value):
    return int(round(float(value) * UNITS))


# DEF
# Each pin's net, direction, use and shapes by layer, placed; only the north orientation is read.
def def_pins(path):
    pins = {}
    inside = False
    pin = None
    pending = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not inside:
            if words[:1] == ["PINS"]:
                inside = True
            continue
        if words[:2] == ["END", "PINS"]:
            return pins
        if words[:1] == ["-"]:
            pin = words[1]
            fields = dict(re.findall(r"\+ (NET|DIRECTION|USE) (\S+)", line))
            pins[pin] = {"direction": fields.get("DIRECTION"), "use": fields.get("USE", "SIGNAL"), "layers": {}}
            pending = []
            continue
        match = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$", line)
        if match:
            pending.append((match.group(1), [int(value) for value in match.groups()[1:]]))
            continue
        match = re.match(r"\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;\s*$", line)
        if match:
            if match.group(3) != "N":
                fail(f"{path} line {number}: orientation {match.group(3)} of pin {pin} is not read")
            x, y = int(match.group(1)), int(match.group(2))
            for layer, (x0, y0, x1, y1) in pending:
                pins[pin]["layers"].setdefault(layer, db.Region()).insert(db.Box(x + x0, y + y0, x + x1, y + y1))
            pending = []
            continue
        if re.match(r"\s*\+ PORT\s*$", line):
            continue
        fail(f"{path} line {number}: unread line in PINS: {line.strip()}")
    fail(f"no complete PINS section in {path}")


# Straight stripes of a net's special wiring on one layer.
def def_stripes(path, layer, net_names):
    stripes = {net: db.Region() for net in net_names}
    inside = False
    net = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", "SPECIALNETS"]:
            return stripes
        if words[:1] == ["-"]:
            net = words[1]
        if layer not in words or net not in stripes:
            continue
        match = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if not match:
            fail(f"{path} line {number}: unread {layer} wiring of {net}: {line.strip()}")
        half = int(match.group(1)) // 2
        x0, y0 = int(match.group(2)), int(match.group(3))
        x1 = x0 if match.group(4) == "*" else int(match.group(4))
        y1 = y0 if match.group(5) == "*" else int(match.group(5))
        if x0 == x1:
            stripes[net].insert(db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif y0 == y1:
            stripes[net].insert(db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        else:
            fail(f"{path} line {number}: diagonal wire of {net}")
    fail(f"no complete SPECIALNETS section in {path}")


# LEF
def lef_pins(path, macro):
    pins = {}
    pin = None
    layer = None
    in_port = False
    found = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            found = True
        elif not found:
            continue
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": {}}
        elif pin is None:
            if words[:1] == ["OBS"] or words[:2] == ["END", macro]:
                break
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words == ["PORT"]:
            in_port = True
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT" and len(words) == 5:
            pins[pin]["layers"].setdefault(layer, db.Region()).insert(db.Box(*(dbu(value) for value in words[1:])))
        elif in_port and words == ["END"]:
            in_port = False
        elif words[:2] == ["END", pin]:
            pin = None
        elif words[0] not in ("SHAPE",):
            fail(f"{path} line {number}: unread line in pin {pin}: {line.strip()}")
    if not found:
        fail(f"no macro {macro} in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--reach", type=float, required=True,
                        help="farthest a pin's abstract shape may lie from its layout pin, in microns")
    parser.add_argument("--supply-layer", help="layer whose supply stripes the abstract gives as supply pin shapes")
    args = parser.parse_args()

    layout = def_pins(args.def_file)
    abstract = lef_pins(args.lef, args.macro)
    faults = []

    # NAMES
    for name in sorted(set(layout) - set(abstract)):
        faults.append(f"pin {name} of the layout is not in the abstract")
    for name in sorted(set(abstract) - set(layout)):
        faults.append(f"pin {name} of the abstract is not in the layout")

    supplies = [name for name in layout if layout[name]["use"] in ("POWER", "GROUND")]
    stripes = def_stripes(args.def_file, args.supply_layer, supplies) if args.supply_layer else {}

    # SHAPES
    # Every layout pin shape lies within the abstract's shapes of that pin on its layer, and every
    # abstract shape within the reach of the layout pin, or on the pin's supply stripes.
    reach = dbu(args.reach)
    farthest = 0
    extra_shapes = 0
    for name in sorted(set(layout) & set(abstract)):
        ours, theirs = layout[name], abstract[name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                faults.append(f"pin {name}: {field} {theirs[field]} in the abstract, {ours[field]} in the layout")
        if not ours["layers"]:
            faults.append(f"pin {name} has no shape in the layout")
            continue
        drawn = db.Region()
        for layer, region in ours["layers"].items():
            drawn += region
            missing = region - theirs["layers"].get(layer, db.Region())
            if not missing.is_empty():
                box = missing.bbox()
                faults.append(f"pin {name}: layout shape on {layer} at {box.left / UNITS} {box.bottom / UNITS} "
                              f"not covered by the abstract")
        near = db.Region(drawn.bbox().enlarged(reach, reach))
        for layer, region in theirs["layers"].items():
            beyond = region.merged() - ours["layers"].get(layer, db.Region())
            if name in stripes and layer == args.supply_layer:
                if not (beyond ^ stripes[name]).is_empty():
                    faults.append(f"pin {name}: {layer} shapes are not exactly its {layer} stripes")
                beyond = db.Region()
            extra_shapes += beyond.count()
            far = beyond - near
            if not far.is_empty():
                box = far.bbox()
                faults.append(f"pin {name}: abstract shape on {layer} at {box.left / UNITS} {box.bottom / UNITS} "
                              f"beyond {args.reach} um of the layout pin")
            for polygon in beyond.each():
                box = polygon.bbox()
                pin_box = drawn.bbox()
                gap = max(pin_box.left - box.left, box.right - pin_box.right,
                          pin_box.bottom - box.bottom, box.top - pin_box.top, 0)
                farthest = max(farthest, gap)

    # Signal pins by edge of the die and layout layer, for the record.
    die = None
    for line in open(args.def_file):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            die = db.Box(*(int(value) for value in match.groups()))
            break
    if die is None:
        fail(f"no DIEAREA in {args.def_file}")
    sides = {}
    for name, pin in layout.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["layers"]:
            continue
        box = db.Region([region.bbox() for region in pin["layers"].values()]).bbox()
        edge = ("west" if box.left <= die.left else "east" if box.right >= die.right
                else "south" if box.bottom <= die.bottom else "north" if box.top >= die.top else "inside")
        key = f"{edge} {'+'.join(sorted(pin['layers']))}"
        sides[key] = sides.get(key, 0) + 1
    print("pins by edge and layer: " + ", ".join(f"{key} {count}" for key, count in sorted(sides.items())))

    for fault in faults[:20]:
        print(f"  {fault}")
    signals = len(layout) - len(supplies)
    summary = (f"{len(layout)} pins ({signals} signal, {len(supplies)} supply), {extra_shapes} abstract shapes "
               f"beyond the layout pins reaching at most {farthest / UNITS:g} um"
               + (f", supply pins on {args.supply_layer} equal to their stripes" if args.supply_layer else ""))
    if faults:
        fail(f"{args.lef}: {len(faults)} faults; {summary}")
    print(f"HANDOFF LEF PASS {args.lef}: {summary}")


if __name__ == "__main__":
    main()
