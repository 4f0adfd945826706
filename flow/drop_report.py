import argparse
import bisect
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

RAILS = ("VDD", "VSS")
RAIL_LAYERS = ("M1", "M2")
STACK_LAYERS = ("M2", "M3", "M4", "M5")
GRID_LAYERS = ("M5", "M6", "M7", "M8", "M9")
CLASSES = ("clock buffers", "clock gates", "hold delay cells", "spare cells", "tiles", "other logic")


class Miss(Exception):
    pass


# INPUTS
def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise Miss(f"{path} is missing")
    return open(path, newline="")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Miss(f"{where}: '{text}' is not a number")


def read_supply(run):
    path = Path(run) / "report.json"
    with open_text(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise Miss(f"{path} does not parse: {error}")
    figures = report.get("figures", {})
    if not figures.get("ir_drop_pct") or "ir_drop_mv" not in figures:
        raise Miss(f"{path} has no drop figures")
    return figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0


def read_voltages(run, net):
    path = Path(run) / "ir" / f"{net}.voltage.csv"
    nodes = {}
    with open_text(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Miss(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) < 6:
                raise Miss(f"{path}, line {reader.line_num}: {len(row)} fields")
            where = f"{path}, line {reader.line_num}"
            nodes[row[0].replace("\\", "")] = (number(row[3], where), number(row[4], where), number(row[5], where))
    if not nodes:
        raise Miss(f"{path}: no voltages")
    return nodes


def read_powers(run):
    path = Path(run) / "power" / "instances.tsv"
    cells = {}
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Miss(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) <= column:
                raise Miss(f"{path}, line {line_number}: {len(fields)} fields")
            cells[fields[0].replace("\\", "")] = (fields[1], number(fields[column], f"{path}, line {line_number}"))
    if not cells:
        raise Miss(f"{path}: no instances")
    return cells


def read_rail_currents(run, net):
    path = Path(run) / "ir" / f"{net}.current.csv"
    rails = defaultdict(list)
    stacks = defaultdict(float)
    with open_text(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            raise Miss(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 7:
                raise Miss(f"{path}, line {reader.line_num}: {len(row)} fields")
            where = f"{path}, line {reader.line_num}"
            layer0, layer1 = row[0], row[3]
            if layer0 not in RAIL_LAYERS and layer1 not in RAIL_LAYERS:
                continue
            x0, y0, x1, y1, amps = (number(row[index], where) for index in (1, 2, 4, 5, 6))
            if layer0 == layer1 and y0 == y1:
                rails[(layer0, y0)].append((min(x0, x1), max(x0, x1), abs(amps)))
            elif {layer0, layer1} == {"M2", "M3"}:
                stacks[(round(x1 if layer1 == "M3" else x0, 3), y0)] += abs(amps)
    if not rails:
        raise Miss(f"{path}: no rail currents")
    return rails, stacks


def read_sources(path, net):
    with open_text(path) as stream:
        try:
            data = tomllib.loads(stream.read())
        except tomllib.TOMLDecodeError as error:
            raise Miss(f"{path} does not parse: {error}")
    points = data.get("power", {}).get("sources", {}).get(net)
    if not points:
        raise Miss(f"{path}: no power.sources.{net}")
    for point in points:
        if len(point) != 3 or not all(isinstance(value, (int, float)) for value in point[1:]):
            raise Miss(f"{path}: bad feed point {point}")
    return [(float(x), float(y)) for _, x, y in points]


def read_rc(path, tech_lef):
    layers, cuts = {}, {}
    with open_text(path) as stream:
        for line in stream:
            match = re.match(r"set_layer_rc -(layer|via) (\S+) -resistance (\S+)", line)
            if match:
                kind, name, kohms = match.groups()
                (layers if kind == "layer" else cuts)[name] = number(kohms, path) * 1000.0
    widths = {}
    with open_text(tech_lef) as stream:
        layer = None
        for line in stream:
            match = re.match(r"\s*LAYER (\S+)\s*$", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*WIDTH (\S+) ;", line)
            if match and layer and layer not in widths:
                widths[layer] = number(match.group(1), tech_lef)
    for layer in RAIL_LAYERS:
        if layer not in layers or layer not in widths:
            raise Miss(f"{path}: no resistance or width of {layer}")
    # Ohms per micron of a wire of the given width, from the value at the layer's minimum width.
    per_micron = {layer: (ohms, widths.get(layer)) for layer, ohms in layers.items()}
    return per_micron, cuts


class Grid:
    def __init__(self, def_path, net):
        self.path = def_path
        self.rails = defaultdict(list)
        self.straps = defaultdict(list)
        self.vias = []
        via_types = {}
        section = None
        current = None
        units = None
        with open_text(def_path) as stream:
            for line in stream:
                if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("VIAS "):
                    section = "vias"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                elif line.startswith("END "):
                    if section == "special":
                        break
                    section = None
                elif section == "vias" and line.strip().startswith("- "):
                    via_types[line.split()[1]] = self.via_type(line)
                elif section == "special":
                    match = re.match(r"\s*- (\S+)", line)
                    if match:
                        current = match.group(1)
                    if current == net:
                        self.shape(line, units, via_types)
        if units is None:
            raise Miss(f"{def_path}: no UNITS")
        if not self.rails or not self.vias:
            raise Miss(f"{def_path}: no special wiring of {net}")

    @staticmethod
    def via_type(line):
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if match:
            bottom, cut, top = match.groups()
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
            count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            return bottom, top, cut, count
        layers = re.findall(r"\+ RECT (\S+)", line)
        metals = sorted({layer for layer in layers if layer.startswith("M")}, key=lambda name: int(name[1:]))
        cut_layers = [layer for layer in layers if layer.startswith("V")]
        if len(metals) != 2 or not cut_layers:
            raise Miss(f"via definition does not parse: {line.strip()}")
        return metals[0], metals[1], cut_layers[0], len(cut_layers)

    def shape(self, line, units, via_types):
        match = re.search(r"(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\S+))? \( (\S+) (\S+) \)(.*)", line)
        if not match:
            return
        layer, width, kind, x, y, rest = match.groups()
        x0, y0 = float(x) / units, float(y) / units
        end = re.match(r" \( (\S+) (\S+) \)", rest)
        if end:
            x1 = x0 if end.group(1) == "*" else float(end.group(1)) / units
            y1 = y0 if end.group(2) == "*" else float(end.group(2)) / units
            wire = (min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1), float(width) / units)
            if kind == "FOLLOWPIN":
                self.rails[(layer, round(y0, 3))].append(wire)
            elif kind == "STRIPE":
                self.straps[layer].append(wire)
            return
        name = rest.split()[0] if rest.split() else None
        if name not in via_types:
            raise Miss(f"unknown via {name} in: {line.strip()}")
        self.vias.append((x0, y0) + via_types[name])

    def signature(self):
        shapes = set()
        for key, wires in self.rails.items():
            shapes.update((key[0],) + tuple(round(value, 3) for value in wire) for wire in wires)
        for layer, wires in self.straps.items():
            shapes.update((layer,) + tuple(round(value, 3) for value in wire) for wire in wires)
        shapes.update(tuple(round(value, 3) if isinstance(value, float) else value for value in via)
                      for via in self.vias)
        return shapes


def nets_of(def_path, instance):
    found = {}
    name = None
    pins = []
    in_nets = False
    with open_text(def_path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                fields = text.split(None, 2)
                name = fields[1]
                pins = []
                text = fields[2] if len(fields) > 2 else ""
            if name is None:
                continue
            head = re.split(r"\+ |;", text, maxsplit=1)
            pins += [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head[0])]
            if len(head) > 1 or text.endswith(";"):
                if any(cell == instance for cell, _ in pins):
                    found[name.replace("\\", "")] = pins
                name = None
    return found


# HELPERS
def classify(name, cell):
    if cell == "ldpc_tile":
        return "tiles"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("hold") or cell.startswith("HB"):
        return "hold delay cells"
    return "other logic"


def pct(volts, supply):
    return 100.0 * volts / supply


def drop_of(volts, net, supply):
    return supply - volts if net == "VDD" else volts


def stacks_on(grid, rail_y, left, right):
    levels = defaultdict(set)
    for x, y, bottom, top, cut, count in grid.vias:
        if abs(y - rail_y) < 0.002 and left - 0.1 <= x <= right + 0.1 and bottom in STACK_LAYERS:
            levels[round(x, 3)].add(bottom)
    return {x: sorted(found) for x, found in levels.items()}


def rail_drop(rails, layer, rail_y, start, stop):
    low, high = min(start, stop), max(start, stop)
    total = 0.0
    for x0, x1, amps in rails.get((layer, rail_y), []):
        if low <= (x0 + x1) / 2 <= high:
            total += amps * (x1 - x0)
    return total


class RailIndex:
    def __init__(self, run, per_micron):
        widths = {wire[4] for (layer, _), wires in run.grid.rails.items() if layer == "M2" for wire in wires}
        if len(widths) != 1:
            raise Miss(f"M2 rails of {len(widths)} widths in {run.grid.path}")
        width = widths.pop()
        self.ohms = per_micron["M2"][0] * per_micron["M2"][1] / width
        self.sums = {}
        for (layer, rail_y), edges in run.rails.items():
            if layer != "M2":
                continue
            edges = sorted(((x0 + x1) / 2, amps * (x1 - x0)) for x0, x1, amps in edges)
            middles, totals, running = [], [0.0], 0.0
            for middle, product in edges:
                running += product
                middles.append(middle)
                totals.append(running)
            self.sums[round(rail_y, 3)] = (middles, totals)
        self.wires = {round(rail_y, 3): wires for (layer, rail_y), wires in run.grid.rails.items() if layer == "M2"}
        self.stacks = defaultdict(list)
        for x, y, bottom, top, cut, count in run.grid.vias:
            if bottom == "M2":
                self.stacks[round(y, 3)].append(x)
        for positions in self.stacks.values():
            positions.sort()
        spacing = sorted({y for y in self.sums})
        steps = [b - a for a, b in zip(spacing, spacing[1:]) if b - a > 0.01]
        self.row_height = min(steps) / 2 if steps else 0.0

    def rail_of(self, y):
        for candidate in (round(y, 3), round(y + self.row_height, 3)):
            if candidate in self.sums:
                return candidate
        return None

    def part(self, x, y):
        rail_y = self.rail_of(y)
        if rail_y is None or not self.stacks.get(rail_y):
            return None
        wires = [wire for wire in self.wires.get(rail_y, []) if wire[0] - 0.1 <= x <= wire[1] + 0.1]
        if not wires:
            return None
        positions = [sx for sx in self.stacks[rail_y] if wires[0][0] <= sx <= wires[0][1]]
        if not positions:
            return None
        index = bisect.bisect_left(positions, x)
        sides = positions[max(index - 1, 0):index + 1]
        stack = min(sides, key=lambda sx: abs(sx - x))
        middles, totals = self.sums[rail_y]
        low, high = sorted((x, stack))
        product = totals[bisect.bisect_right(middles, high)] - totals[bisect.bisect_left(middles, low)]
        row_end = index == 0 or index == len(positions)
        return stack, abs(stack - x), product * self.ohms, row_end


def local_sums(nodes, cells, x, y, radius):
    sums = {name: [0, 0.0] for name in CLASSES}
    for name, (cx, cy, _) in nodes.items():
        if math.hypot(cx - x, cy - y) > radius or name not in cells:
            continue
        cell, watts = cells[name]
        if watts <= 0.0:
            continue
        entry = sums[classify(name, cell)]
        entry[0] += 1
        entry[1] += watts
    return sums


def pads(points):
    groups = []
    for x, y in sorted(points, key=lambda point: (point[1], point[0])):
        for group in groups:
            gx = sum(p[0] for p in group) / len(group)
            gy = sum(p[1] for p in group) / len(group)
            if abs(gx - x) <= 20.0 and abs(gy - y) <= 20.0:
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    return [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group), len(group))
            for group in groups]


def drop_squares(nodes, cells, net, supply, size):
    squares = {}
    for name, (x, y, volts) in nodes.items():
        if cells.get(name, ("", 0.0))[0] == "ldpc_tile":
            continue
        key = (int(x // size), int(y // size))
        rank = (drop_of(volts, net, supply), cells.get(name, ("", 0.0))[1])
        if rank > squares.get(key, ((-1.0, 0.0), ""))[0]:
            squares[key] = (rank, name)
    return squares


# REPORT
class Run:
    def __init__(self, folder, def_path, net):
        self.folder = Path(folder)
        self.supply = read_supply(folder)
        self.nodes = read_voltages(folder, net)
        self.cells = read_powers(folder)
        self.rails, self.stack_currents = read_rail_currents(folder, net)
        self.grid = Grid(def_path or self.folder / "layout" / "final.def", net)
        self.net = net

    def drop(self, name):
        return drop_of(self.nodes[name][2], self.net, self.supply)

    def worst(self):
        return max(self.nodes, key=self.drop)

    def near(self, x, y, radius):
        return sorted((math.hypot(nx - x, ny - y), name) for name, (nx, ny, _) in self.nodes.items()
                      if abs(nx - x) <= radius and abs(ny - y) <= radius)

    def describe(self, name):
        x, y, _ = self.nodes[name]
        cell, watts = self.cells.get(name, ("?", 0.0))
        drop = self.drop(name)
        return (f"{name} {cell} at ({x:.3f}, {y:.3f}): {drop * 1000:.3f} mV, {pct(drop, self.supply):.3f}%, "
                f"{watts * 1e6:.2f} uW, {watts / self.supply * 1e6:.1f} uA")


def rail_section(run, index, x, y, per_micron, cuts, out):
    rail_y = index.rail_of(y)
    wires = [wire for wire in run.grid.rails.get(("M1", rail_y), []) if wire[0] - 0.1 <= x <= wire[1] + 0.1]
    if rail_y is None or not wires:
        out(f"  no M1 rail of {run.net} under the node")
        return None
    wire = wires[0]
    left, right = wire[0], wire[1]
    stacks = stacks_on(run.grid, rail_y, left, right)
    full = sorted(sx for sx, levels in stacks.items() if levels == list(STACK_LAYERS[:-1]))
    out(f"  rail y {rail_y:.3f}: M1 and M2 from x {left:.3f} to {right:.3f}, {wire[4]:.3f} wide, "
        f"{len(full)} stacks from M2 to M5 on it")
    for sx in sorted(sx for sx, levels in stacks.items() if levels != list(STACK_LAYERS[:-1])):
        out(f"  incomplete stack at x {sx:.3f}: vias from {', '.join(stacks[sx])} only")
    for strap in run.grid.straps.get("M5", []):
        centre = (strap[0] + strap[1]) / 2
        if left <= centre <= right and strap[2] <= rail_y <= strap[3] and not any(abs(sx - centre) < 0.05 for sx in full):
            out(f"  missing stack: the M5 strap at x {centre:.3f} crosses the rail with no vias down to it")
    if not full:
        return None
    west = max((sx for sx in full if sx <= x), default=None)
    east = min((sx for sx in full if sx > x), default=None)
    for side, sx in (("west", west), ("east", east)):
        if sx is None:
            out(f"  no stack {side} of the node: the rail ends {abs((left if side == 'west' else right) - x):.3f} um "
                f"{side} of it")
        else:
            out(f"  nearest stack {side}: x {sx:.3f}, {abs(sx - x):.3f} um along the rail")
    stack = min((sx for sx in (west, east) if sx is not None), key=lambda sx: abs(sx - x))
    length = abs(stack - x)
    ohms = {layer: per_micron[layer][0] * per_micron[layer][1] / wire[4] for layer in RAIL_LAYERS}
    parallel = 1.0 / sum(1.0 / value for value in ohms.values())
    drops = {layer: rail_drop(run.rails, layer, rail_y, x, stack) * ohms[layer] * 1000 for layer in RAIL_LAYERS}
    into_stack = run.stack_currents.get((stack, rail_y), 0.0)
    stack_ohms = 0.0
    for sx, sy, bottom, top, cut, count in run.grid.vias:
        if abs(sx - stack) < 0.002 and abs(sy - rail_y) < 0.002 and bottom in STACK_LAYERS:
            if cut not in cuts:
                raise Miss(f"no resistance of the cut layer {cut}")
            stack_ohms += cuts[cut] / count
    out(f"  rail resistance: {ohms['M1']:.1f} ohm/um on M1, {ohms['M2']:.1f} on M2, {parallel:.1f} in parallel, "
        f"{parallel * length:.1f} ohm from the node to the stack")
    out(f"  rail drop from the node to the stack (current of the run times resistance): {drops['M2']:.3f} mV "
        f"along M2, {drops['M1']:.3f} mV along M1")
    # M1 and M2 are tied by V1 cuts along the whole rail, so the two sums differ only by the cuts at the
    # ends. A larger gap means that the resistances above are not the run's own.
    if abs(drops["M1"] - drops["M2"]) > 0.1 * max(drops["M2"], 0.1):
        out("  warning: the M1 and M2 sums differ by more than 10%, so the rail resistances do not fit this run")
    out(f"  stack M2 to M5: {stack_ohms:.1f} ohm from its cuts, {into_stack * 1e6:.1f} uA through it, "
        f"{into_stack * stack_ohms * 1000:.3f} mV")
    beside = [name for _, name in run.near(stack, rail_y, 0.6)
              if abs(run.nodes[name][1] - rail_y) < 0.002 and abs(run.nodes[name][0] - stack) <= 0.6]
    if beside:
        name = min(beside, key=lambda item: abs(run.nodes[item][0] - stack))
        out(f"  drop on the rail beside the stack: {run.drop(name) * 1000:.3f} mV at {name}, "
            f"x {run.nodes[name][0]:.3f}")
    return {"rail_mv": drops["M2"], "stack_mv": into_stack * stack_ohms * 1000}


def strap_section(run, x, y, out):
    for layer in GRID_LAYERS:
        wires = [wire for wire in run.grid.straps.get(layer, []) if wire[4] > 0]
        if not wires:
            out(f"  {layer}: no straps")
            continue
        vertical = sum(1 for wire in wires if wire[3] - wire[2] > wire[1] - wire[0]) > len(wires) / 2
        ranked = sorted((math.hypot(max(wire[0] - x, 0, x - wire[1]), max(wire[2] - y, 0, y - wire[3])), wire)
                        for wire in wires)
        lines = []
        for distance, wire in ranked[:2]:
            if vertical:
                lines.append(f"x {(wire[0] + wire[1]) / 2:.3f} from y {wire[2]:.3f} to {wire[3]:.3f}, {distance:.3f} um")
            else:
                lines.append(f"y {(wire[2] + wire[3]) / 2:.3f} from x {wire[0]:.3f} to {wire[1]:.3f}, {distance:.3f} um")
        out(f"  {layer} {'vertical' if vertical else 'horizontal'}, {wires[0][4]:.3f} wide: {'; '.join(lines)}")
        if vertical:
            crossing = sorted((wire[0] + wire[1]) / 2 for wire in wires if wire[2] <= y <= wire[3])
            west = max((centre for centre in crossing if centre <= x), default=None)
            east = min((centre for centre in crossing if centre > x), default=None)
            text = [f"{side} {abs(centre - x):.3f} um" for side, centre in (("west", west), ("east", east))
                    if centre is not None]
            out(f"    at the node's height the nearest reach {', '.join(text) or 'nowhere'}")
    for bottom, top in zip(GRID_LAYERS, GRID_LAYERS[1:]):
        arrays = [via for via in run.grid.vias if via[2] == bottom and via[3] == top]
        if not arrays:
            out(f"  via {bottom} to {top}: none")
            continue
        distance, via = min((math.hypot(via[0] - x, via[1] - y), via) for via in arrays)
        count = sum(1 for other in arrays if math.hypot(other[0] - x, other[1] - y) <= 10.0)
        out(f"  via {bottom} to {top}: nearest at ({via[0]:.3f}, {via[1]:.3f}), {distance:.3f} um, "
            f"{via[5]} cuts; {count} arrays within 10 um")


def bump_section(sources, x, y, out):
    ranked = sorted((math.hypot(px - x, py - y), px, py, count) for px, py, count in pads(sources))
    for distance, px, py, count in ranked[:3]:
        out(f"  pad at about ({px:.1f}, {py:.1f}): {distance:.1f} um from the node, {count} feed points")


def class_table(run, x, y, radii, reference, out):
    for radius in radii:
        out(f"  within {radius:g} um:")
        sums = local_sums(run.nodes, run.cells, x, y, radius)
        base = local_sums(reference.nodes, reference.cells, x, y, radius) if reference else None
        total = [0, 0.0]
        base_total = [0, 0.0]
        for name in CLASSES:
            count, watts = sums[name]
            total[0] += count
            total[1] += watts
            text = f"    {name:17s} {count:5d} cells {watts / run.supply * 1e6:8.1f} uA"
            if base:
                base_count, base_watts = base[name]
                base_total[0] += base_count
                base_total[1] += base_watts
                text += f"   against {base_count:5d} cells {base_watts / reference.supply * 1e6:8.1f} uA"
            out(text)
        text = f"    {'all':17s} {total[0]:5d} cells {total[1] / run.supply * 1e6:8.1f} uA"
        if base:
            text += f"   against {base_total[0]:5d} cells {base_total[1] / reference.supply * 1e6:8.1f} uA"
        out(text)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = Path(flow_home) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description="Figures behind the worst static drop of a power run")
    parser.add_argument("run", help="output folder of a power and ir run")
    parser.add_argument("--def", dest="def_path", help="layout of the run; default RUN/layout/final.def")
    parser.add_argument("--against", help="power run to compare with, for example the last release's")
    parser.add_argument("--against-def", help="layout of that run; default its layout/final.def")
    parser.add_argument("--sources", default="flow/top/power_sources.toml")
    parser.add_argument("--net", choices=RAILS, default="VDD")
    parser.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="node to report; default the worst")
    parser.add_argument("--radius", type=float, nargs="+", default=[5.0, 10.0], help="radii of the local sums, um")
    parser.add_argument("--square", type=float, default=5.0, help="side of the squares of the map difference, um")
    parser.add_argument("--places", type=int, default=10, help="worst places to list")
    parser.add_argument("--aim-pct", type=float, default=1.3, help="drop that the places are measured against")
    parser.add_argument("--rc", default=str(platform / "setRC.tcl"))
    parser.add_argument("--tech-lef", default=str(platform / "lef" / "asap7_tech_1x_201209.lef"))
    args = parser.parse_args()

    per_micron, cuts = read_rc(args.rc, args.tech_lef)
    sources = read_sources(args.sources, args.net)
    run = Run(args.run, args.def_path, args.net)
    reference = Run(args.against, args.against_def, args.net) if args.against else None
    out = print

    # NODE
    if args.at:
        x, y = args.at
        node = min(run.nodes, key=lambda name: math.hypot(run.nodes[name][0] - x, run.nodes[name][1] - y))
    else:
        node = run.worst()
        x, y, _ = run.nodes[node]
    out(f"RUN {run.folder}, {args.net}, supply {run.supply:.3f} V, layout {run.grid.path}")
    out(f"worst: {run.describe(run.worst())}")
    out(f"node: {run.describe(node)}")
    if reference:
        out(f"AGAINST {reference.folder}, layout {reference.grid.path}")
        out(f"  worst there: {reference.describe(reference.worst())}")
        near = [name for distance, name in reference.near(x, y, 1.0) if distance <= 1.0]
        if near:
            out(f"  worst within 1 um of the node: {reference.describe(max(near, key=reference.drop))}")
        powered = sorted(((reference.cells.get(name, ("", 0.0))[1], name) for distance, name
                          in reference.near(x, y, 3.0) if distance <= 3.0), reverse=True)
        for watts, name in powered[:3]:
            if watts > 0:
                out(f"  drawing most within 3 um: {reference.describe(name)}")
        clock = [(distance, name) for distance, name in reference.near(x, y, 30.0)
                 if classify(name, reference.cells.get(name, ("", 0.0))[0]) == "clock buffers"]
        if clock:
            distance, name = min(clock)
            out(f"  nearest clock buffer, {distance:.1f} um away: {reference.describe(name)}")

    # NETS OF THE CELL
    out("NETS")
    nets = nets_of(run.grid.path, node)
    if len(nets) > 4:
        out(f"  {len(nets)} nets, the first 4 of them:")
    for name, pins in list(nets.items())[:4]:
        places = [run.nodes[cell] for cell, _ in pins if cell in run.nodes]
        own = [pin for cell, pin in pins if cell == node]
        if places:
            xs = [place[0] for place in places]
            ys = [place[1] for place in places]
            out(f"  net {name} on {', '.join(own)}: {len(pins)} pins from x {min(xs):.1f} to {max(xs):.1f} "
                f"and y {min(ys):.1f} to {max(ys):.1f}")

    # RAIL AND STACK
    out("RAIL")
    index = RailIndex(run, per_micron)
    rail = rail_section(run, index, x, y, per_micron, cuts, out)

    # STRAPS AND VIAS
    out("STRAPS AND VIAS")
    strap_section(run, x, y, out)
    if reference:
        ours, theirs = run.grid.signature(), reference.grid.signature()
        out(f"  {args.net} grid against the other layout: {len(ours - theirs)} wires and vias only here, "
            f"{len(theirs - ours)} only there, of {len(ours)}")
        for shape in sorted(ours - theirs, key=str)[:4]:
            out(f"    only here: {shape}")
        for shape in sorted(theirs - ours, key=str)[:4]:
            out(f"    only there: {shape}")

    # BUMPS
    out("BUMPS")
    bump_section(sources, x, y, out)
    total_mv = run.drop(node) * 1000
    if rail:
        grid_mv = total_mv - rail["rail_mv"] - rail["stack_mv"]
        out(f"  drop {total_mv:.3f} mV = rail {rail['rail_mv']:.3f} + stack {rail['stack_mv']:.3f} "
            f"+ grid from M5 to the bumps {grid_mv:.3f} mV ({pct(grid_mv / 1000, run.supply):.3f}%)")

    # LOCAL CURRENT
    out("LOCAL CURRENT" + (f" (against {reference.folder})" if reference else ""))
    class_table(run, x, y, args.radius, reference, out)

    # WORST PLACES
    aim_mv = args.aim_pct / 100.0 * run.supply * 1000
    out(f"WORST PLACES (2 um apart; rail part from the cell to its nearest stack)")
    places = []
    ranked = sorted(run.nodes, key=lambda name: (run.drop(name), run.cells.get(name, ("", 0.0))[1]), reverse=True)
    over = 0
    over_places = []
    for name in ranked:
        nx, ny, _ = run.nodes[name]
        if run.drop(name) * 1000 > aim_mv and run.cells.get(name, ("", 0.0))[1] > 0:
            over += 1
            if not any(math.hypot(nx - px, ny - py) < 2.0 for px, py in over_places):
                over_places.append((nx, ny))
        if len(places) >= args.places or any(math.hypot(nx - px, ny - py) < 2.0 for px, py in places):
            continue
        places.append((nx, ny))
        text = f"  {run.describe(name)}"
        if run.cells.get(name, ("", 0.0))[0] != "ldpc_tile":
            found = index.part(nx, ny)
            if found:
                stack, distance, part, row_end = found
                text += (f"; {'row end, ' if row_end else ''}stack {distance:.2f} um away, "
                         f"rail part {part * 1000:.3f} mV")
                # The rail part is taken to scale with the distance to the stack, at the rail's current
                # of this run, while the stack and the grid above keep their share.
                left_mv = aim_mv - (run.drop(name) - part) * 1000
                if run.drop(name) * 1000 > aim_mv and part > 0 and left_mv > 0:
                    text += f"; meets {args.aim_pct:g}% within {distance * left_mv / (part * 1000):.2f} um of a stack"
        out(text)
    out(f"  {over} drawing cells over {args.aim_pct:g}%, in {len(over_places)} places")
    floor = None
    for name, (nx, ny, _) in run.nodes.items():
        cell, watts = run.cells.get(name, ("", 0.0))
        if watts <= 0 or cell == "ldpc_tile":
            continue
        found = index.part(nx, ny)
        if found:
            rest = run.drop(name) - found[2]
            if floor is None or rest > floor[0]:
                floor = (rest, name)
    if floor:
        out(f"  worst drop less its rail part, over every drawing cell: {floor[0] * 1000:.3f} mV, "
            f"{pct(floor[0], run.supply):.3f}% at {floor[1]}")
    tiles = [(run.drop(name), name) for name in run.nodes if run.cells.get(name, ("", 0.0))[0] == "ldpc_tile"]
    if tiles:
        drop, name = max(tiles)
        out(f"  worst tile: {name}, {drop * 1000:.3f} mV, {pct(drop, run.supply):.3f}%")

    # DROP MAP DIFFERENCE
    if reference:
        out(f"DROP MAP DIFFERENCE (worst drop in squares of {args.square:g} um, tiles left out)")
        ours = drop_squares(run.nodes, run.cells, args.net, run.supply, args.square)
        theirs = drop_squares(reference.nodes, reference.cells, args.net, reference.supply, args.square)
        common = [key for key in ours if key in theirs]
        rises = sorted(((ours[key][0][0] - theirs[key][0][0]) * 1000, key) for key in common)
        step = 0.0001 * run.supply * 1000
        grew = sum(1 for rise, _ in rises if rise > step)
        fell = sum(1 for rise, _ in rises if rise < -step)
        mean = sum(rise for rise, _ in rises) / len(rises) if rises else 0.0
        out(f"  {len(common)} squares in both: mean change {mean:+.3f} mV, {grew} up and {fell} down "
            f"by more than 0.01% of the supply")
        for rise, key in list(reversed(rises))[:args.places]:
            out(f"  ({key[0] * args.square:.0f}, {key[1] * args.square:.0f}): {theirs[key][0][0] * 1000:.3f} mV at "
                f"{theirs[key][1]} to {ours[key][0][0] * 1000:.3f} mV at {ours[key][1]} ({rise:+.3f} mV)")
        key = (int(x // args.square), int(y // args.square))
        if key in common:
            out(f"  node's square: {theirs[key][0][0] * 1000:.3f} to {ours[key][0][0] * 1000:.3f} mV")
        for each in (run, reference):
            drops = [each.drop(name) for name in each.nodes if each.cells.get(name, ("", 0.0))[0] == "ldpc_tile"]
            if drops:
                out(f"  worst tile in {each.folder}: {max(drops) * 1000:.3f} mV, {pct(max(drops), each.supply):.3f}%")


if __name__ == "__main__":
    try:
        main()
    except (Miss, csv.Error, UnicodeDecodeError) as error:
        sys.exit(f"drop_report: {error}")
