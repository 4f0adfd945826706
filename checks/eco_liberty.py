import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
PIN_LOADS = ("capacitance", "rise_capacitance", "fall_capacitance")
PIN_LIMITS = ("max_transition", "max_capacitance", "min_capacitance", "min_transition")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}


class Unread(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = []
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


# PARSER
def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unread(f"line {line}: unexpected text {text[position:position + 20]!r}")
        word = match.group(0)
        if not word.isspace() and not word.startswith("/*") and word != "\\\n":
            yield word, line
        line += word.count("\n")
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Unread("the file ends inside a statement")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise Unread(f"line {line}: {expected!r} expected, {word!r} found")
        index += 1
        return word

    def peek():
        return stream[index][0] if index < len(stream) else None

    def statements(group):
        while peek() is not None and peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                words = []
                while peek() != ";":
                    words.append(unquote(take()))
                take(";")
                if len(words) != 1:
                    raise Unread(f"attribute {name} of {group.kind} has the value {' '.join(words)!r}")
                group.simple[name] = words[0]
            elif peek() == "(":
                take("(")
                args = []
                while peek() != ")":
                    word = take()
                    if word != ",":
                        args.append(unquote(word))
                take(")")
                if peek() == "{":
                    take("{")
                    child = Group(name, args)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.append((name, args))
            else:
                raise Unread(f"{name!r} in {group.kind} is neither an attribute nor a group")

    root = Group("file", [])
    statements(root)
    if peek() is not None:
        raise Unread("text after the last group")
    libraries = root.each("library")
    if len(libraries) != 1:
        raise Unread(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(word) for word in text.replace(",", " ").split()]


# VIEW
class View:
    def __init__(self, path):
        try:
            library = parse(open(path).read())
        except OSError as error:
            raise Unread(f"cannot read {path}: {error}")
        unit = library.simple.get("time_unit")
        if unit not in TIME_UNITS:
            raise Unread(f"time unit {unit!r}")
        self.scale = TIME_UNITS[unit]
        self.settings = {key: value for key, value in library.simple.items() if key != "comment"}
        self.load_unit = dict(library.complex).get("capacitive_load_unit")
        self.templates = {}
        for template in library.each("lu_table_template"):
            self.templates[template.args[0]] = {name: numbers(args[0]) for name, args in template.complex
                                                if name.startswith("index_")}
        cells = library.each("cell")
        if len(cells) != 1:
            raise Unread(f"{len(cells)} cells, one expected")
        cell = cells[0]
        self.cell = cell.args[0]
        self.cell_figures = dict(cell.simple)
        unknown = {group.kind for group in cell.groups} - {"pin", "bus", "pg_pin"}
        if unknown:
            raise Unread(f"cell group {', '.join(sorted(unknown))} is not compared")
        self.buses = {bus.args[0]: dict(bus.simple) for bus in cell.each("bus")}
        self.pins = {}
        self.arcs = {}
        for pin in cell.each("pin") + [pin for bus in cell.each("bus") for pin in bus.each("pin")]:
            self.read_pin(pin)
        self.supplies = sorted(pin.args[0] for pin in cell.each("pg_pin"))
        if not self.arcs:
            raise Unread(f"no timing arc in {path}")

    def read_pin(self, pin):
        name = pin.args[0]
        if name in self.pins:
            raise Unread(f"pin {name} is given twice")
        loads = {key: float(value) for key, value in pin.simple.items() if key in PIN_LOADS}
        limits = {key: float(value) for key, value in pin.simple.items() if key in PIN_LIMITS}
        for key, args in pin.complex:
            if key not in ("rise_capacitance_range", "fall_capacitance_range"):
                raise Unread(f"pin {name}: {key} is not compared")
            loads[f"{key} low"], loads[f"{key} high"] = (float(value) for value in args)
        self.pins[name] = {"direction": pin.simple.get("direction"), "loads": loads, "limits": limits}
        unknown = {group.kind for group in pin.groups} - {"timing"}
        if unknown:
            raise Unread(f"pin {name}: group {', '.join(sorted(unknown))} is not compared")
        for timing in pin.each("timing"):
            if timing.complex:
                raise Unread(f"pin {name}: timing attribute {timing.complex[0][0]} is not compared")
            label = " ".join(f"{key}={value}" for key, value in sorted(timing.simple.items()))
            key = (name, label)
            count = 1
            while key in self.arcs:
                count += 1
                key = (name, f"{label} #{count}")
            self.arcs[key] = {table.kind: self.read_table(table) for table in timing.groups}
            unknown = set(self.arcs[key]) - set(TABLES)
            if unknown:
                raise Unread(f"pin {name}: timing group {', '.join(sorted(unknown))} is not compared")

    def read_table(self, table):
        template = self.templates.get(table.args[0], {}) if table.args else {}
        indices = dict(template)
        values = None
        for name, args in table.complex:
            if name.startswith("index_"):
                indices[name] = numbers(args[0])
            elif name == "values":
                values = [[value * self.scale for value in numbers(row)] for row in args]
            else:
                raise Unread(f"table {table.kind}: {name} is not compared")
        if values is None:
            raise Unread(f"table {table.kind} has no values")
        first = indices.get("index_1", [0.0])
        second = indices.get("index_2")
        if second is None and len(values) == 1:
            values = [[value] for value in values[0]]
        second = second or [0.0]
        if len(values) != len(first) or any(len(row) != len(second) for row in values):
            raise Unread(f"table {table.kind}: {len(values)} rows for {len(first)} and {len(second)} indices")
        return first, second, values


# COMPARISON
def interpolate(table, x, y):
    first, second, values = table

    def bracket(points, point):
        if len(points) == 1:
            return 0, 0, 0.0
        for i in range(len(points) - 2):
            if point < points[i + 1]:
                break
        else:
            i = len(points) - 2
        return i, i + 1, (point - points[i]) / (points[i + 1] - points[i])

    i0, i1, tx = bracket(first, x)
    j0, j1, ty = bracket(second, y)
    low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * ty
    high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * ty
    return low + (high - low) * tx


def largest_table_change(old, new):
    first, second, values = old
    moved = 0.0
    if first != new[0] or second != new[1]:
        moved = max(abs(a - b) for a, b in zip(first + second, new[0] + new[1])) \
            if (len(first), len(second)) == (len(new[0]), len(new[1])) else float("inf")
    worst = 0.0
    for i, x in enumerate(first):
        for j, y in enumerate(second):
            change = round(interpolate(new, x, y) - values[i][j], 6)
            if abs(change) > abs(worst):
                worst = change
    return worst, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.1's timing view")
    parser.add_argument("--new", required=True, help="the timing view after the ECO")
    parser.add_argument("--bound-ps", type=float, required=True, help="largest change of any table value")
    parser.add_argument("--bound-ff", type=float, required=True, help="largest change of a pin's load")
    parser.add_argument("--bound-pct", type=float, required=True, help="largest change of a pin's limit, percent")
    parser.add_argument("--show", type=int, default=10, help="misses listed")
    args = parser.parse_args()

    try:
        old = View(args.old)
        new = View(args.new)
    except Unread as error:
        print(f"ECO LIBERTY FAIL: {error}")
        sys.exit(1)

    # STRUCTURE
    faults = []
    if old.cell != new.cell:
        faults.append(f"cell {new.cell} in place of {old.cell}")
    for key in sorted(set(old.settings) | set(new.settings)):
        if old.settings.get(key) != new.settings.get(key):
            faults.append(f"library {key} {new.settings.get(key)} in place of {old.settings.get(key)}")
    if old.buses != new.buses:
        faults.append(f"buses {new.buses} in place of {old.buses}")
    if old.load_unit != new.load_unit:
        faults.append(f"load unit {new.load_unit} in place of {old.load_unit}")
    if old.supplies != new.supplies:
        faults.append(f"supply pins {new.supplies} in place of {old.supplies}")
    for pin in sorted(set(old.pins) ^ set(new.pins)):
        faults.append(f"pin {pin} only in the {'old' if pin in old.pins else 'new'} view")
    for arc in sorted(set(old.arcs) ^ set(new.arcs)):
        faults.append(f"arc {arc[0]} {arc[1]} only in the {'old' if arc in old.arcs else 'new'} view")
    for key in sorted(set(old.cell_figures) | set(new.cell_figures)):
        if old.cell_figures.get(key) != new.cell_figures.get(key):
            faults.append(f"cell {key} {new.cell_figures.get(key)} in place of {old.cell_figures.get(key)}")

    # PIN LOADS AND LIMITS
    load_misses = []
    limit_misses = []
    load_worst = (0.0, "none")
    limit_worst = (0.0, "none")
    pin_count = 0
    for pin in sorted(set(old.pins) & set(new.pins)):
        before = old.pins[pin]
        after = new.pins[pin]
        if before["direction"] != after["direction"]:
            faults.append(f"pin {pin} is {after['direction']}, was {before['direction']}")
        for kind in ("loads", "limits"):
            if set(before[kind]) != set(after[kind]):
                faults.append(f"pin {pin} gives {sorted(after[kind])}, was {sorted(before[kind])}")
        for figure in set(before["loads"]) & set(after["loads"]):
            pin_count += 1
            value = before["loads"][figure]
            change = round(after["loads"][figure] - value, 9)
            label = f"{pin} {figure} {value:g} to {after['loads'][figure]:g} fF"
            if abs(change) > abs(load_worst[0]):
                load_worst = (change, label)
            if abs(change) > args.bound_ff:
                load_misses.append((abs(change), label))
        for figure in set(before["limits"]) & set(after["limits"]):
            pin_count += 1
            value = before["limits"][figure]
            change = round(after["limits"][figure] - value, 9)
            percent = 100.0 * abs(change) / abs(value) if value else (0.0 if change == 0 else float("inf"))
            label = f"{pin} {figure} {value:g} to {after['limits'][figure]:g}"
            if percent > limit_worst[0]:
                limit_worst = (percent, label)
            if percent > args.bound_pct:
                limit_misses.append((percent, label))

    # ARCS
    arc_misses = []
    worst = (0.0, "none")
    tables = 0
    values = 0
    grids = 0
    for arc in sorted(set(old.arcs) & set(new.arcs)):
        if set(old.arcs[arc]) != set(new.arcs[arc]):
            faults.append(f"arc {arc[0]} {arc[1]} has tables {sorted(new.arcs[arc])}, was {sorted(old.arcs[arc])}")
            continue
        for kind, table in old.arcs[arc].items():
            change, moved = largest_table_change(table, new.arcs[arc][kind])
            if moved == float("inf"):
                faults.append(f"arc {arc[0]} {arc[1]} {kind}: the table changed size")
                continue
            tables += 1
            values += len(table[0]) * len(table[1])
            grids += moved > 0
            label = f"{arc[0]} {arc[1]} {kind}"
            if abs(change) > abs(worst[0]):
                worst = (change, label)
            if abs(change) > args.bound_ps:
                arc_misses.append((abs(change), f"{label}: {change:+.3f} ps"))

    print(f"{args.new} against {args.old}: {len(old.arcs)} arcs, {tables} tables, {values} values "
          f"({grids} tables on moved indices, read at the old ones)")
    print(f"largest arc change {worst[0]:+.3f} ps ({worst[1]}), bound {args.bound_ps:g} ps")
    print(f"largest pin load change {load_worst[0]:+.4f} fF ({load_worst[1]}), bound {args.bound_ff:g} fF")
    print(f"largest pin limit change {limit_worst[0]:.3f}% ({limit_worst[1]}), bound {args.bound_pct:g}%, "
          f"over {pin_count} loads and limits")
    if faults or arc_misses or load_misses or limit_misses:
        for fault in faults[:args.show]:
            print(f"  {fault}")
        for _, text in sorted(arc_misses, reverse=True)[:args.show]:
            print(f"  arc {text}")
        for _, text in sorted(load_misses, reverse=True)[:args.show]:
            print(f"  load {text}")
        for _, text in sorted(limit_misses, reverse=True)[:args.show]:
            print(f"  limit {text}")
        print(f"ECO LIBERTY FAIL: {len(faults)} structural differences, {len(arc_misses)} tables past "
              f"{args.bound_ps:g} ps, {len(load_misses)} pin loads past {args.bound_ff:g} fF, "
              f"{len(limit_misses)} pin limits past {args.bound_pct:g}%")
        sys.exit(1)
    print("ECO LIBERTY PASS")


if __name__ == "__main__":
    main()
