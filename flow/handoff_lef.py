import argparse
import re
import sys

import klayout.db as db

from abstract_edge import Abstract, lef_number, rect_lines, to_dbu


def fail(message):
    sys.exit(f"handoff_lef.py: {message}")


def def_number(value, previous):
    return previous if value == "*" else int(value)


# SUPPLY STRAPS
# Straight stripes of the supply nets on one layer, from the DEF's special wiring. A signal wire on that
# layer would be left unblocked, so there must be none.
def supply_straps(def_file, layer, nets):
    straps = {net: db.Region() for net in nets}
    section = None
    net = None
    for line in open(def_file):
        words = line.split()
        if not words:
            continue
        if words[0] in ("SPECIALNETS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if section is None:
            continue
        if words[0] == "-":
            net = words[1]
        if layer not in words:
            continue
        if section == "NETS":
            fail(f"signal net {net} is routed on {layer}")
        match = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s*;?$",
                          line.strip())
        if net not in straps or not match:
            fail(f"unread {layer} wiring of net {net} in {def_file}: {line.strip()}")
        width = int(match.group(1))
        x0 = int(match.group(2))
        y0 = int(match.group(3))
        x1 = def_number(match.group(4), x0)
        y1 = def_number(match.group(5), y0)
        if x0 == x1:
            box = db.Box(x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1))
        elif y0 == y1:
            box = db.Box(min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2)
        else:
            fail(f"diagonal {layer} wire of net {net}: {line.strip()}")
        straps[net].insert(box)
    for net, region in straps.items():
        if region.is_empty():
            fail(f"no {layer} strap of {net} in {def_file}")
    return straps


def die_box(def_file):
    for line in open(def_file):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            return db.Box(*(int(value) for value in match.groups()))
    fail(f"no DIEAREA in {def_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="the level's abstract with its edge ring")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout of the level")
    parser.add_argument("--ring", type=float, required=True, help="depth of the abstract's edge ring in microns")
    parser.add_argument("--cover", nargs="+", required=True, help="layers blocked whole inside the ring")
    parser.add_argument("--supply-layer", required=True, help="layer whose supply straps become pin shapes")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    abstract = Abstract(args.abstract)
    for net in args.supplies:
        if net not in abstract.port_end:
            fail(f"no pin {net} in {args.abstract}")
    straps = supply_straps(args.def_file, args.supply_layer, args.supplies)
    inside = db.Region(die_box(args.def_file).enlarged(-to_dbu(args.ring), -to_dbu(args.ring)))

    # OBSTRUCTIONS
    # Inside the ring each covered layer is blocked whole; the ring keeps the real metal. The supply layer
    # carries nothing but the straps, which are pins now.
    obstruction = {}
    for layer in abstract.obstruction:
        if layer == args.supply_layer:
            continue
        region = abstract.obstruction[layer]
        obstruction[layer] = (region - inside) + inside if layer in args.cover else None
    for layer in args.cover:
        if layer not in obstruction:
            obstruction[layer] = inside

    # PIECES APART FROM THE PINS
    # The view writer gives a pin its net's metal near it on the pin's layer, and so also pieces of the
    # net's wire on other tracks beside the pin. Such a piece reaches past the pin by more than the view
    # writer's halo, or is a cut end that the obstruction of the wire beyond covers whole. Each piece
    # that does not touch the layout pin becomes an obstruction, and a layer line left with no shape
    # goes too.
    signals = set(abstract.signal_pins())
    drawn = {}
    pin = None
    for line in abstract.lines[: abstract.obstruction_start]:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin in signals and words[:1] == ["RECT"] and pin not in drawn:
            drawn[pin] = db.Region(db.Box(*(to_dbu(value) for value in words[1:5])))
    loose = {}
    for pin in signals:
        for layer, shapes in abstract.pins[pin].items():
            if obstruction.get(layer) is None:
                continue
            for piece in shapes.merged().each():
                piece = db.Region(piece)
                if not piece.interacting(drawn[pin]).count():
                    loose.setdefault((pin, layer), db.Region()).insert(piece)
    for (pin, layer), pieces in loose.items():
        obstruction[layer] += pieces

    kept_lines = []
    moved = 0
    pin = None
    layer_line = None
    for number, line in enumerate(abstract.lines[: abstract.obstruction_start + 1]):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:2] == ["END", pin]:
            pin = None
        if pin in signals and words[:1] == ["LAYER"]:
            layer_line = (line, words[1])
            continue
        if pin in signals and words[:1] == ["RECT"] and layer_line is not None:
            box = db.Region(db.Box(*(to_dbu(value) for value in words[1:5])))
            if (pin, layer_line[1]) in loose and (box - loose[(pin, layer_line[1])]).is_empty():
                moved += 1
                continue
            if layer_line[0] is not None:
                kept_lines.append((None, layer_line[0]))
                layer_line = (None, layer_line[1])
        elif words[:1] != ["RECT"]:
            layer_line = None
        kept_lines.append((number, line))

    output = []
    for number, line in kept_lines:
        output.append(line)
        for net in args.supplies:
            if number == abstract.port_end[net]:
                output.append("    PORT\n")
                output.append(f"      LAYER {args.supply_layer} ;\n")
                output.extend(rect_lines(straps[net], "        "))
                output.append("    END\n")
    for layer, region in obstruction.items():
        output.append(f"    LAYER {layer} ;\n")
        if region is None:
            output.extend(abstract.obstruction_lines[layer])
        else:
            output.extend(rect_lines(region, "     "))
    output.extend(abstract.lines[abstract.obstruction_end:])
    with open(args.out, "w") as file:
        file.writelines(output)

    box = inside.bbox()
    print(f"handoff_lef.py: {' '.join(args.cover)} blocked within {lef_number(box.left)} {lef_number(box.bottom)} "
          f"{lef_number(box.right)} {lef_number(box.top)}; "
          + ", ".join(f"{straps[net].count()} {net} straps" for net in args.supplies)
          + f" on {args.supply_layer} as pin shapes; {moved} pin shapes apart from their layout pins made "
          f"obstructions")


if __name__ == "__main__":
    main()
