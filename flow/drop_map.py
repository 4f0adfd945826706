import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
HEIGHT_PX = 480
GAP_PX = 12
BAR_PX = 14
EMPTY = (200, 200, 200)
OVER = (40, 0, 60)

# White through yellow and red to dark red at the top of the scale.
STOPS = [(0.0, (255, 255, 255)), (0.35, (255, 220, 60)), (0.7, (230, 60, 20)), (1.0, (110, 0, 0))]


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(fraction, 0.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def fail(message):
    sys.exit(f"drop_map: {message}")


def read_die(def_path):
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if match:
                return [float(value) / units for value in match.groups()], units
    fail(f"no DIEAREA in {def_path}")


def read_macros(def_path, units, sizes):
    boxes = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)")
    with open(def_path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = float(x) / units, float(y) / units
                boxes[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
            if line.startswith("END COMPONENTS"):
                break
    return boxes


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_drops(csv_path, rail, supply):
    points = []
    with open(csv_path) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{csv_path}: unexpected header {header}")
        for row in reader:
            volts = float(row[5])
            drop = supply - volts if rail == "VDD" else volts
            points.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), drop * 1000.0))
    if not points:
        fail(f"{csv_path}: no voltages")
    return points


def panel(points, die, boxes, pixel_um, block, scale, top_mv):
    x0, y0, x1, y1 = die
    width = int((x1 - x0) / pixel_um) + 1
    height = int((y1 - y0) / pixel_um) + 1
    worst = [[None] * width for _ in range(height)]

    def mark(column, row, value):
        if 0 <= column < width and 0 <= row < height:
            if worst[row][column] is None or value > worst[row][column]:
                worst[row][column] = value

    # Macros carry one voltage each, which fills their outline.
    for name, x, y, drop in points:
        if name in boxes:
            bx0, by0, bx1, by1 = boxes[name]
            for row in range(int((by0 - y0) / pixel_um), int((by1 - y0) / pixel_um)):
                for column in range(int((bx0 - x0) / pixel_um), int((bx1 - x0) / pixel_um)):
                    mark(column, row, drop * scale)
    for name, x, y, drop in points:
        if name not in boxes:
            mark(int((x - x0) / pixel_um), int((y - y0) / pixel_um), drop * scale)

    image = []
    for row in reversed(worst):
        pixels = [EMPTY if value is None else colour(value / top_mv) for value in row]
        pixels = [pixel for pixel in pixels for _ in range(block)]
        image.extend([pixels] * block)
    return image


def write_png(path, rows, comment):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of the static drop of both rails from a sign-off run")
    parser.add_argument("--run", required=True, help="output folder of the sign-off run (power and ir)")
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the macros, for their outlines")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every drop, for a scaled power")
    parser.add_argument("--top-pct", type=float, help="drop at the dark end of the scale; default the worst")
    parser.add_argument("--bin-um", type=float, default=1.0, help="smallest square whose worst drop is drawn")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    if "ir_drop_mv" not in figures or "ir_drop_pct" not in figures:
        fail(f"{run}/report.json has no drop figures")
    supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0

    die, units = read_die(run / "layout" / "final.def")
    boxes = read_macros(run / "layout" / "final.def", units, read_sizes(args.lef))
    pixel_um = max((die[3] - die[1]) / HEIGHT_PX, args.bin_um)
    block = max(1, round(HEIGHT_PX * pixel_um / (die[3] - die[1])))

    drops = {rail: read_drops(run / "ir" / f"{rail}.voltage.csv", rail, supply) for rail in RAILS}
    worst = {rail: max(drop for _, _, _, drop in points) * args.scale for rail, points in drops.items()}
    if args.top_pct is None:
        top_mv = max(worst.values())
    else:
        top_mv = args.top_pct / 100.0 * supply * 1000.0
    panels = [panel(drops[rail], die, boxes, pixel_um, block, args.scale, top_mv) for rail in RAILS]

    gap = [(255, 255, 255)] * GAP_PX
    rows = [panels[0][index] + gap + panels[1][index] for index in range(len(panels[0]))]
    width = len(rows[0])
    rows += [[(255, 255, 255)] * width for _ in range(GAP_PX // 2)]
    bar = [colour(column / (width - 1)) for column in range(width)]
    rows += [list(bar) for _ in range(BAR_PX)]
    write_png(args.out, rows, f"Generated by flow/drop_map.py from the sign-off run in {run.name}, "
                              f"drops times {args.scale:g}")
    print(f"drop map {args.out}: VDD {worst['VDD']:.2f} mV, VSS {worst['VSS']:.2f} mV worst, "
          f"scale 0 to {top_mv:.2f} mV, drops times {args.scale:g}")


if __name__ == "__main__":
    main()
