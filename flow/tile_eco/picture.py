#!/usr/bin/env python3
"""Picture of the tile's ECO: the wiring that it added and removed, over the tile's outline."""

import argparse
import collections
import re

import wires

SCALE = 8  # pixels a micron
BACKGROUND = (24, 24, 32)
CORE = (48, 48, 60)
ADDED = {'changed': (255, 80, 60), 'moved': (90, 160, 255)}
REMOVED = (230, 210, 60)
PIN = (255, 255, 255)


def statements(entry):
    _, elements = wires.parse_entry(entry)
    return collections.Counter(re.sub(r'^\s*(\+ ROUTED|NEW) ', '', e.text) for e in elements)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--pins', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    released_text = open(args.released).read()
    die = [int(v) for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', released_text).groups()]
    width = die[2] * SCALE // 1000 + 1
    height = die[3] * SCALE // 1000 + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def paint(box, colour, grow=0):
        x1, y1, x2, y2 = (v * SCALE // 1000 for v in box)
        for y in range(max(0, y1 - grow), min(height, y2 + grow + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x1 - grow), min(width, x2 + grow + 1)):
                row[x] = colour

    rows = re.findall(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)', released_text, re.M)
    for x, y, count, step in rows:
        x, y = int(x), int(y)
        paint((x, y, x + int(count) * int(step), y + 270), CORE)

    _, released, _ = wires.split_nets(released_text)
    _, eco, _ = wires.split_nets(open(args.eco).read())
    changed = set(wires.read_pins(args.pins))
    counts = collections.Counter()
    for net, entry in eco.items():
        if entry == released.get(net):
            continue
        before, after = statements(released[net]), statements(entry)
        kind = 'changed' if net in changed else 'moved'
        counts[kind] += 1
        for text, colour in [(t, REMOVED) for t in (before - after)] + [(t, ADDED[kind]) for t in (after - before)]:
            element = wires.Element('NEW ' + text)
            for _, box in wires.shapes(element):
                paint(box, colour)
    for shapes in wires.read_pins(args.pins).values():
        for shape in shapes:
            if shape['role'] == 'joins':
                paint([int(shape[key]) for key in ('x1', 'y1', 'x2', 'y2')], PIN, grow=1)

    with open(args.out, 'wb') as handle:
        handle.write(f'P6\n{width} {height}\n255\n'.encode())
        handle.write(bytes(value for row in pixels for pixel in row for value in pixel))
    print(f'picture.py: {counts["changed"]} changed nets, {counts["moved"]} moved neighbours')


if __name__ == '__main__':
    main()
