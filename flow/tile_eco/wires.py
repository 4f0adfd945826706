#!/usr/bin/env python3
"""Wiring edits of the tile's ECO on the DEF of the routed tile."""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r'^\s*(?:\+ ROUTED|NEW) (\w+)(?: TAPER)? (.*?)\s*;?\s*$')
POINT = re.compile(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)')
HIGH_LAYERS = {'M5', 'M6', 'M7', 'M8', 'M9', 'Pad'}


class Element:
    """One routing statement: a segment, a via or a patch."""

    def __init__(self, text):
        self.text = text.rstrip().rstrip(';').rstrip()
        match = STATEMENT.match(self.text)
        if not match:
            raise ValueError(f'unparsed wiring statement: {text.strip()}')
        self.layer = match.group(1)
        rest = match.group(2)
        points = POINT.findall(rest)
        first = (int(points[0][0]), int(points[0][1]))
        self.points = [first]
        if len(points) == 2:
            x = first[0] if points[1][0] == '*' else int(points[1][0])
            y = first[1] if points[1][1] == '*' else int(points[1][1])
            self.points.append((x, y))
        tail = POINT.sub('', rest).split()
        self.via = None
        self.patch = False
        if tail and tail[0] == 'RECT':
            self.patch = True
        elif tail:
            self.via = tail[0]
            if not re.fullmatch(r'VIA\d\d', self.via):
                raise ValueError(f'unknown via {self.via} in: {text.strip()}')

    def layers(self):
        if self.via:
            return [f'M{self.via[3]}', f'M{self.via[4]}']
        return [self.layer]

    def is_high(self):
        return any(layer in HIGH_LAYERS for layer in self.layers())

    def nodes(self):
        """(layer, x, y) at which the element meets others."""
        if self.via:
            x, y = self.points[0]
            return [(layer, x, y) for layer in self.layers()]
        return [(self.layer, x, y) for (x, y) in self.points]

    def covers(self, layer, x, y):
        """Whether a point lies on the element's centre line."""
        if layer not in self.layers():
            return False
        if len(self.points) == 1:
            return (x, y) == self.points[0]
        (x1, y1), (x2, y2) = self.points
        return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)

    def cut_back(self, point, cut):
        """The segment's statement with its end at point moved back by cut, or None if too short."""
        (x1, y1), (x2, y2) = self.points
        if (x1, y1) == tuple(point):
            x1, y1 = x1 + cut * ((x2 > x1) - (x2 < x1)), y1 + cut * ((y2 > y1) - (y2 < y1))
        elif (x2, y2) == tuple(point):
            x2, y2 = x2 - cut * ((x2 > x1) - (x2 < x1)), y2 - cut * ((y2 > y1) - (y2 < y1))
        else:
            return None
        if (x2 - x1) * (self.points[1][0] - self.points[0][0]) < 0 or \
                (y2 - y1) * (self.points[1][1] - self.points[0][1]) < 0 or (x1, y1) == (x2, y2):
            return None
        keyword = re.match(r'^\s*(\+ ROUTED|NEW) ', self.text).group(1)
        second = f'( {x2} * )' if y2 == y1 else f'( * {y2} )'
        return f'{keyword} {self.layer} ( {x1} {y1} ) {second}'

    def piece(self, point, length):
        """The statement of the first length of the segment from its end at point, or None."""
        (x1, y1), (x2, y2) = self.points
        if (x2, y2) == tuple(point):
            (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
        elif (x1, y1) != tuple(point):
            return None
        dx, dy = (x2 > x1) - (x2 < x1), (y2 > y1) - (y2 < y1)
        total = abs(x2 - x1) + abs(y2 - y1)
        if total <= length:
            return None
        ex, ey = x1 + dx * length, y1 + dy * length
        keyword = re.match(r'^\s*(\+ ROUTED|NEW) ', self.text).group(1)
        second = f'( {ex} * )' if ey == y1 else f'( * {ey} )'
        return f'{keyword} {self.layer} ( {x1} {y1} ) {second}'

    def as_new(self):
        body = re.sub(r'^\s*(\+ ROUTED|NEW) ', '', self.text)
        return 'NEW ' + body


def read_pins(path):
    """Pin shapes by net: {net: [(inst, pin, layer, x1, y1, x2, y2, moved_from)]}."""
    pins = collections.defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        for line in handle:
            row = dict(zip(header, line.rstrip('\n').split('\t')))
            pins[row['net']].append(row)
    return pins


def split_nets(text):
    """The DEF as text before NETS, the net entries by name in order, and the text after."""
    start = text.index('\nNETS ')
    start = text.index('\n', start + 1) + 1
    end = text.index('\nEND NETS', start) + 1
    entries = collections.OrderedDict()
    for match in re.finditer(r'^    - (\S+) .*?;\n(?=    - |$)', text[start:end], re.S | re.M):
        entries[match.group(1)] = match.group(0)
    if sum(len(entry) for entry in entries.values()) != end - start:
        sys.exit('wires.py: the NETS section was not read whole')
    return text[:start], entries, text[end:]


def parse_entry(entry):
    """Connections and wiring statements of one net entry."""
    head, _, wiring = entry.partition('\n      + ROUTED ')
    if not wiring:
        return head.rstrip().rstrip(';').rstrip(), []
    lines = ('+ ROUTED ' + wiring).rstrip().rstrip(';').split('\n')
    elements = [Element(line) for line in lines if line.strip()]
    return head.rstrip(), elements


def write_entry(head, elements):
    if not elements:
        return head.rstrip() + ' ;\n'
    lines = [head.rstrip()]
    for index, element in enumerate(elements):
        body = re.sub(r'^\s*(\+ ROUTED|NEW) ', '', element.text)
        lines.append(('      + ROUTED ' if index == 0 else '      NEW ') + body)
    return '\n'.join(lines) + '\n    ;\n'


def touches(element, shape):
    """Whether a wiring element lands on a pin shape."""
    layer = shape['layer']
    x1, y1, x2, y2 = (int(shape[key]) for key in ('x1', 'y1', 'x2', 'y2'))
    for (node_layer, x, y) in element.nodes():
        if node_layer == layer and x1 <= x <= x2 and y1 <= y <= y2:
            return True
    if not element.via and len(element.points) == 2 and element.layer == layer:
        (ax, ay), (bx, by) = element.points
        return max(ax, bx) >= x1 and min(ax, bx) <= x2 and max(ay, by) >= y1 and min(ay, by) <= y2
    return False


def contact(first, second):
    """The place where two elements meet, or None. A segment meets a via where it overlaps the via's
    metal on its layer."""
    for node in first.nodes():
        if second.covers(*node):
            return node
    for node in second.nodes():
        if first.covers(*node):
            return node
    for via, other in ((first, second), (second, first)):
        if via.via and not other.via and not other.patch and other.layer in via.layers():
            boxes = [box for (layer, box) in shapes(via) if layer == other.layer]
            (_, segment), = shapes(other)
            if any(b[0] <= segment[2] and b[2] >= segment[0] and b[1] <= segment[3] and b[3] >= segment[1]
                   for b in boxes):
                return (other.layer, *via.points[0])
    return None


def neighbours(elements):
    """The elements that meet each element, with the place they meet; patches carry no connection."""
    links = [dict() for _ in elements]
    for a, first in enumerate(elements):
        if first.patch:
            continue
        for b in range(a + 1, len(elements)):
            second = elements[b]
            if second.patch:
                continue
            node = contact(first, second)
            if node is not None:
                links[a][b] = node
                links[b][a] = node
    return links


def connected(elements, shapes):
    """Whether every pin shape of a net joins one piece of its wiring."""
    live = [e for e in elements if not e.patch]
    if not shapes:
        return True
    links = neighbours(live)
    pin_of = collections.defaultdict(set)
    for index, element in enumerate(live):
        for shape in shapes:
            if touches(element, shape):
                pin_of[(shape['inst'], shape['pin'])].add(index)
    pins = {(shape['inst'], shape['pin']) for shape in shapes}
    if any(pin not in pin_of for pin in pins):
        return False
    # Pins join the pieces they touch.
    parent = list(range(len(live)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for a, others in enumerate(links):
        for b in others:
            parent[find(a)] = find(b)
    for indices in pin_of.values():
        indices = list(indices)
        for other in indices[1:]:
            parent[find(indices[0])] = find(other)
    roots = {find(i) for indices in pin_of.values() for i in indices}
    return len(roots) == 1


def prune(elements, moved, kept):
    """Drops the low wiring that served only the moved pins: what lands on them, then each low element
    beside a dropped one that is left as a leaf and lands on no kept pin."""
    dropped = set(i for i, e in enumerate(elements) if not e.is_high() and any(touches(e, s) for s in moved))
    if not dropped:
        return None
    links = neighbours(elements)
    on_pin = {i for i, e in enumerate(elements) if any(touches(e, s) for s in kept)}
    # What lands on a kept M5 piece stays too, so that the piece does not end in a bare via landing.
    on_pin |= {i for i, e in enumerate(elements)
               if not e.is_high() and any(elements[j].is_high() for j in links[i])}
    changed = True
    while changed:
        changed = False
        for i, element in enumerate(elements):
            if i in dropped or element.is_high() or element.patch or i in on_pin or not set(links[i]) & dropped:
                continue
            # A leaf: whatever it meets, it meets at one place, so it can go without parting the rest.
            loose = len({node for j, node in links[i].items() if j not in dropped}) <= 1
            if loose:
                dropped.add(i)
                changed = True
    # Patches go with the wiring they sat on.
    for i, element in enumerate(elements):
        if element.patch and not element.is_high():
            node = element.nodes()[0]
            under = [j for j, other in enumerate(elements) if not other.patch and other.covers(*node)]
            if under and all(j in dropped for j in under):
                dropped.add(i)
    remaining = [e for i, e in enumerate(elements) if i not in dropped]
    # A dropped segment that met the wiring that stays leaves a short tail on it, so that the vias
    # there keep the metal area around them, unless the tail would come near a moved pin.
    tails = {}
    for i in sorted(dropped):
        element = elements[i]
        if element.via or element.patch or len(element.points) != 2:
            continue
        meets = {node for j, node in links[i].items() if j not in dropped}
        if len(meets) != 1:
            continue
        node = next(iter(meets))
        if tuple(node[1:]) not in element.points:
            continue
        text = element.piece(node[1:], TAIL)
        if text is None:
            continue
        tail = Element(text)
        if any(touches_near(tail, shape, TAIL_CLEARANCE) for shape in moved):
            continue
        tails[i] = (tail, node[1:])
        remaining.append(tail)
    return remaining, [elements[i] for i in sorted(dropped)], stubs(elements, links, dropped, moved, tails)


TAIL = 90
TAIL_CLEARANCE = 60


def touches_near(element, shape, gap):
    """Whether a segment comes within gap of a pin shape on its layer."""
    if element.layer != shape['layer'] and not (element.layer == 'M2' and shape['layer'] == 'M1'):
        return False
    x1, y1, x2, y2 = (int(shape[key]) for key in ('x1', 'y1', 'x2', 'y2'))
    xs = [p[0] for p in element.points]
    ys = [p[1] for p in element.points]
    return max(xs) >= x1 - gap and min(xs) <= x2 + gap and max(ys) >= y1 - gap and min(ys) <= y2 + gap


def stubs(elements, links, dropped, moved, tails=None, cut=72):
    """The dropped wiring that reached each moved pin, as the start of its new branch: the way out of
    the pin that the released route found, less whatever meets the wiring that stays, and with a
    segment that met it cut back from that end."""
    found = {}
    for shape in moved:
        key = (shape['inst'], shape['pin'])
        start = [i for i in dropped if touches(elements[i], shape) and not elements[i].patch]
        chain = set(start)
        pending = list(start)
        while pending:
            i = pending.pop()
            for j in links[i]:
                if j in dropped and j not in chain:
                    chain.add(j)
                    pending.append(j)
        kept = []
        for i in sorted(chain):
            element = elements[i]
            meets = [node for j, node in links[i].items() if j not in dropped]
            if not meets:
                kept.append(element.text)
            elif not element.via and len(element.points) == 2 and len(set(meets)) == 1:
                reach = cut + (TAIL if tails and i in tails else 0)
                shortened = element.cut_back(meets[0][1:], reach)
                if shortened:
                    kept.append(shortened)
        # Patches on what the stub keeps
        for i in dropped:
            element = elements[i]
            if element.patch and any(elements[j].covers(*element.nodes()[0]) for j in chain
                                     if elements[j].text in kept):
                kept.append(element.text)
        found.setdefault(key, []).extend(kept)
    return found


def command_prune(args):
    text = open(args.definition).read()
    head, entries, tail = split_nets(text)
    pins = read_pins(args.pins)
    report = open(args.report, 'w')
    report.write('net\tpins\tmoved_out\telements\tdropped\tdropped_low_um\tconnected\n')
    failures = 0
    starts = {}
    for net, shapes in sorted(pins.items()):
        if net not in entries:
            sys.exit(f'wires.py: net {net} is not in {args.definition}')
        moved = [s for s in shapes if s['role'] == 'left']
        kept = [s for s in shapes if s['role'] == 'stays']
        connections, elements = parse_entry(entries[net])
        if not moved:
            continue
        result = prune(elements, moved, kept)
        if result is None:
            sys.exit(f'wires.py: no wiring of {net} lands on its moved pins')
        remaining, dropped, found = result
        starts.update(found)
        length = sum(abs(e.points[1][0] - e.points[0][0]) + abs(e.points[1][1] - e.points[0][1])
                     for e in dropped if len(e.points) == 2) / 1000.0
        whole = connected(remaining, kept)
        failures += not whole
        entries[net] = write_entry(connections, remaining)
        report.write(f'{net}\t{len({(s["inst"], s["pin"]) for s in kept})}\t{len(moved)}\t{len(elements)}\t'
                     f'{len(dropped)}\t{length:.2f}\t{"yes" if whole else "NO"}\n')
    report.close()

    # Each joining pin leaves its new net for a join net of its own, which starts from the pin's stub.
    joins = open(args.joins, 'w')
    joins.write('net\tjoin\tinst\tpin\tstub_elements\n')
    added = []
    index = 0
    for net, shapes in sorted(pins.items()):
        for key in sorted({(s['inst'], s['pin']) for s in shapes if s['role'] == 'joins'}):
            inst, pin = key
            connections, elements = parse_entry(entries[net])
            reference = f'( {inst} {pin} )'
            if reference not in connections:
                sys.exit(f'wires.py: {inst}/{pin} is not on {net}')
            entries[net] = write_entry(connections.replace(reference + ' ', '', 1)
                                       if reference + ' ' in connections else connections.replace(reference, '', 1),
                                       elements)
            name = f'eco_join_{index}'
            stub = [Element(line) for line in starts.get(key, [])]
            added.append(write_entry(f'    - {name} {reference} + USE SIGNAL', stub))
            joins.write(f'{net}\t{name}\t{inst}\t{pin}\t{len(stub)}\n')
            index += 1
    joins.close()
    count = re.search(r'\nNETS (\d+) ;', head)
    head = head[:count.start()] + f'\nNETS {int(count.group(1)) + len(added)} ;' + head[count.end():]
    with open(args.out, 'w') as handle:
        handle.write(head)
        handle.writelines(entries.values())
        handle.writelines(added)
        handle.write(tail)
    if failures:
        sys.exit(f'wires.py: {failures} pruned nets no longer join all their pins')


def command_splice(args):
    text = open(args.definition).read()
    head, entries, tail = split_nets(text)
    _, routed, _ = split_nets(open(args.routed).read())
    pins = read_pins(args.pins)
    report = open(args.report, 'w')
    report.write('net\tjoin\tadded_elements\tadded_um\tconnected\n')
    failures = 0
    with open(args.joins) as handle:
        handle.readline()
        joins = [line.rstrip('\n').split('\t') for line in handle if line.strip()]
    with open(args.targets) as handle:
        handle.readline()
        targets = {row[1]: row for row in (line.rstrip('\n').split('\t') for line in handle if line.strip())}
    escalated = set(read_list(args.escalated))
    for net in sorted(escalated):
        connections, elements = parse_entry(entries[net])
        for row in joins:
            if row[0] == net:
                connections = connections.replace(' + USE SIGNAL', f' ( {row[2]} {row[3]} ) + USE SIGNAL', 1)
        _, added = parse_entry(routed[net])
        # A landing that the route did not reach keeps the M4 wiring it had, so that it is no bare via.
        kept = [e for e in elements if e.is_high()]
        links = neighbours(elements)
        for i, element in enumerate(elements):
            if element.via == 'VIA45' and not any(contact(element, other) for other in added):
                kept += [elements[j] for j in links[i] if not elements[j].is_high() and elements[j].layer == 'M4'
                         and not elements[j].via]
        elements = kept + added
        whole = connected(elements, [s for s in pins[net] if s['role'] in ('stays', 'joins')])
        failures += not whole
        entries[net] = write_entry(connections, elements)
        report.write(f'{net}\t(routed again)\t{len(added)}\t\t{"yes" if whole else "NO"}\n')
    for net, join, inst, pin, *_ in joins:
        if net in escalated:
            continue
        if join not in routed:
            sys.exit(f'wires.py: the join {join} was not routed')
        _, added = parse_entry(routed[join])
        if not added:
            sys.exit(f'wires.py: the join {join} has no wiring')
        # The via from the join's port down onto the new net's segment.
        layer, via, x, y = targets[join][7:11]
        added.append(Element(f'NEW {layer} ( {x} {y} ) {via}'))
        connections, elements = parse_entry(entries[net])
        connections = connections.replace(' + USE SIGNAL', f' ( {inst} {pin} ) + USE SIGNAL', 1)
        elements = elements + added
        length = sum(abs(e.points[1][0] - e.points[0][0]) + abs(e.points[1][1] - e.points[0][1])
                     for e in added if len(e.points) == 2) / 1000.0
        shapes = [s for s in pins[net] if s['role'] in ('stays', 'joins')]
        whole = connected(elements, shapes)
        failures += not whole
        entries[net] = write_entry(connections, elements)
        report.write(f'{net}\t{join}\t{len(added)}\t{length:.2f}\t{"yes" if whole else "NO"}\n')
    # Neighbours that the route moved take their new wiring.
    moved = 0
    if args.movable:
        for net in open(args.movable).read().split():
            _, before = parse_entry(entries[net])
            _, after = parse_entry(routed[net])
            if [e.text for e in before] != [e.text for e in after]:
                connections, _ = parse_entry(entries[net])
                entries[net] = write_entry(connections, after)
                report.write(f'{net}\t(moved)\t{len(after)}\t\t\n')
                moved += 1
    report.close()
    print(f'wires.py: {len(joins)} joins spliced, {moved} neighbours moved')
    for _, join, *_ in joins:
        del entries[join]
    count = re.search(r'\nNETS (\d+) ;', head)
    head = head[:count.start()] + f'\nNETS {int(count.group(1)) - len(joins)} ;' + head[count.end():]
    with open(args.out, 'w') as handle:
        handle.write(head)
        handle.writelines(entries.values())
        handle.write(tail)
    if failures:
        sys.exit(f'wires.py: {failures} joined nets do not join all their pins')


# TARGETS
# Each join ends on a via down onto a segment of its new net, at a free place on the layer above it, so
# that the scratch route never touches the new net's own wiring. The vias and tracks are the kit's.
VIAS = {
    'VIA12': {'M1': (-9, -9, 9, 9), 'M2': (-14, -9, 14, 9), 'V1': (-9, -9, 9, 9)},
    'VIA23': {'M2': (-14, -9, 14, 9), 'M3': (-9, -14, 9, 14), 'V2': (-9, -9, 9, 9)},
    'VIA34': {'M3': (-9, -17, 9, 17), 'M4': (-20, -12, 20, 12), 'V3': (-9, -12, 9, 12)},
    'VIA45': {'M4': (-20, -12, 20, 12), 'M5': (-12, -20, 12, 20), 'V4': (-12, -12, 12, 12)},
}
HALF_WIDTH = {'M1': 9, 'M2': 9, 'M3': 9, 'M4': 12, 'M5': 12, 'M6': 16}
UPPER = {'M2': ('M3', 'VIA23', 'V2'), 'M3': ('M4', 'VIA34', 'V3')}
TRACK = {'M3': ('x', 9, 36), 'M4': ('y', 12, 48)}
# Clear of other wiring along the port's track, for the end-of-line rules, and across it by less than
# the space to the next track.
CLEARANCE = {'M3': (15, 72), 'M4': (72, 20)}
CUT_CLEARANCE = 72
END_CLEARANCE = 72
BUCKET = 1000
AVOID_RADIUS = 1000


def read_list_lines(path):
    if not path:
        return []
    try:
        return [line for line in open(path).read().split('\n') if line.strip()]
    except FileNotFoundError:
        return []


class Index:
    """Rectangles by layer in buckets of one micron, each with its net."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, layer, box, net):
        x1, y1, x2, y2 = box
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.buckets[(layer, bx, by)].append((box, net))

    def near(self, layer, box, gap):
        gx, gy = gap if isinstance(gap, tuple) else (gap, gap)
        x1, y1, x2, y2 = box[0] - gx, box[1] - gy, box[2] + gx, box[3] + gy
        found = set()
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                for (other, net) in self.buckets.get((layer, bx, by), ()):
                    if other[0] < x2 and other[2] > x1 and other[1] < y2 and other[3] > y1:
                        found.add(net)
        return found


def shapes(element):
    """(layer, box) of a wiring element."""
    if element.via:
        x, y = element.points[0]
        via = VIAS.get(element.via)
        if via is None:
            return []
        return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in via.items()]
    if element.patch:
        x, y = element.points[0]
        a, b, c, d = (int(v) for v in re.search(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', element.text).groups())
        return [(element.layer, (x + a, y + b, x + c, y + d))]
    half = HALF_WIDTH.get(element.layer, 9)
    xs = [p[0] for p in element.points]
    ys = [p[1] for p in element.points]
    return [(element.layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))]


def special_shapes(text):
    """(layer, box) of the supply nets' wiring, with the width each statement gives."""
    found = []
    section = text[text.index('\nSPECIALNETS '):text.index('\nEND SPECIALNETS')]
    for match in re.finditer(r'(?:ROUTED|NEW) (M\d) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \)(?: \( (-?\d+|\*) (-?\d+|\*) \))?(?: (\w+))?', section):
        layer, width, x1, y1, x2, y2, via = match.groups()
        x1, y1, half = int(x1), int(y1), max(int(width) // 2, 9)
        if via and x2 is None:
            found += [(layer, (x1 - 30, y1 - 30, x1 + 30, y1 + 30)), (f'M{int(layer[1]) + 1}', (x1 - 30, y1 - 30, x1 + 30, y1 + 30)),
                      (f'V{layer[1]}', (x1 - 12, y1 - 12, x1 + 12, y1 + 12))]
            continue
        x2 = x1 if x2 in (None, '*') else int(x2)
        y2 = y1 if y2 in (None, '*') else int(y2)
        found.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return found


def command_targets(args):
    text = open(args.definition).read()
    _, entries, _ = split_nets(text)
    index = Index()
    for layer, box in special_shapes(text):
        index.add(layer, box, '(supply)')
    for net, entry in entries.items():
        if '+ ROUTED' not in entry:
            continue
        for element in parse_entry(entry)[1]:
            for layer, box in shapes(element):
                index.add(layer, box, net)
    pins = read_pins(args.pins)
    with open(args.joins) as handle:
        handle.readline()
        joins = [line.rstrip('\n').split('\t') for line in handle if line.strip()]
    # Places that an earlier route found crowded, by join.
    avoid = collections.defaultdict(list)
    for line in read_list_lines(args.avoid):
        join, x, y = line.split()
        avoid[join].append((int(x), int(y)))
    out = open(args.out, 'w')
    out.write('net\tjoin\tport_layer\tx1\ty1\tx2\ty2\tvia_layer\tvia\tx\ty\tdistance_um\n')
    missing = []
    for net, join, inst, pin, *_ in joins:
        shape = next(s for s in pins[net] if s['role'] == 'joins' and s['inst'] == inst and s['pin'] == pin)
        px = (int(shape['x1']) + int(shape['x2'])) // 2
        py = (int(shape['y1']) + int(shape['y2'])) // 2
        best = None
        for element in parse_entry(entries[net])[1]:
            if element.via or element.patch or len(element.points) != 2 or element.layer not in UPPER:
                continue
            upper, via, cut = UPPER[element.layer]
            axis, offset, step = TRACK[upper]
            (x1, y1), (x2, y2) = element.points
            if axis == 'x':
                if y1 != y2:
                    continue
                low, high = min(x1, x2) + END_CLEARANCE, max(x1, x2) - END_CLEARANCE
                places = [(v, y1) for v in range(low + (offset - low) % step, high + 1, step)]
            else:
                if x1 != x2:
                    continue
                low, high = min(y1, y2) + END_CLEARANCE, max(y1, y2) - END_CLEARANCE
                places = [(x1, v) for v in range(low + (offset - low) % step, high + 1, step)]
            for (x, y) in places:
                if any(abs(x - ax) + abs(y - ay) < AVOID_RADIUS for (ax, ay) in avoid[join]):
                    continue
                distance = abs(x - px) + abs(y - py)
                if best is not None and distance >= best[0]:
                    continue
                a, b, c, d = VIAS[via][upper]
                port = (x + a, y + b, x + c, y + d)
                e, f, g, h = VIAS[via][cut]
                if index.near(upper, port, CLEARANCE[upper]) or index.near(cut, (x + e, y + f, x + g, y + h), CUT_CLEARANCE):
                    continue
                best = (distance, upper, port, element.layer, via, x, y)
        if best is None:
            missing.append(join)
            continue
        distance, upper, port, layer, via, x, y = best
        out.write(f'{net}\t{join}\t{upper}\t' + '\t'.join(str(v) for v in port) +
                  f'\t{layer}\t{via}\t{x}\t{y}\t{distance / 1000:.2f}\n')
    out.close()
    if missing:
        sys.exit(f'wires.py: no free place for the via of {", ".join(missing)}')


# SCRATCH
def read_list(path):
    if not path:
        return []
    try:
        return open(path).read().split()
    except FileNotFoundError:
        return []


def high_pieces(elements):
    """The landings (vias from M4 up) of each connected piece of a net's wiring above M4."""
    high = [i for i, e in enumerate(elements) if e.is_high()]
    links = neighbours([elements[i] for i in high])
    parent = list(range(len(high)))

    def find(i):
        while parent[i] != i:
            i = parent[i]
        return i

    for a, others in enumerate(links):
        for b in others:
            parent[find(a)] = find(b)
    pieces = collections.defaultdict(list)
    for a, i in enumerate(high):
        if elements[i].via == 'VIA45':
            pieces[find(a)].append(i)
    return [pieces[key] for key in sorted(pieces)]


def command_scratch(args):
    """The cut-back DEF for a route: each escalated net loses its wiring below M5 and takes back its
    joining pin, and gets a port on the M4 landing of each of its vias up to M5."""
    text = open(args.definition).read()
    head, entries, tail = split_nets(text)
    escalated = set(read_list(args.escalated))
    with open(args.joins) as handle:
        handle.readline()
        joins = [line.rstrip('\n').split('\t') for line in handle if line.strip()]
    ports = open(args.ports, 'w')
    ports.write('net\tport\tlayer\tx1\ty1\tx2\ty2\n')
    count = 0
    dropped = []
    for net in sorted(escalated):
        connections, elements = parse_entry(entries[net])
        # One port for each connected piece of the wiring above M4, on all of its M4 landings, so that
        # the route joins each piece once.
        for landings in high_pieces(elements):
            for i in landings:
                box = next(box for (layer, box) in shapes(elements[i]) if layer == 'M4')
                ports.write(f'{net}\teco_port_{count}\tM4\t' + '\t'.join(str(v) for v in box) + '\n')
            count += 1
        for row in joins:
            if row[0] == net:
                connections = connections.replace(' + USE SIGNAL', f' ( {row[2]} {row[3]} ) + USE SIGNAL', 1)
                del entries[row[1]]
                dropped.append(row[1])
        entries[net] = write_entry(connections, [])
    ports.close()
    with open(args.targets) as source, open(args.active, 'w') as active:
        active.write(source.readline())
        for line in source:
            if line.split('\t')[1] not in dropped:
                active.write(line)
    number = re.search(r'\nNETS (\d+) ;', head)
    head = head[:number.start()] + f'\nNETS {int(number.group(1)) - len(dropped)} ;' + head[number.end():]
    with open(args.out, 'w') as handle:
        handle.write(head)
        handle.writelines(entries.values())
        handle.write(tail)
    print(f'wires.py: {len(escalated)} nets routed again below M5 with {count} ports')


# MOVED PORTS
def command_avoid(args):
    """Adds the present places of the listed joins' ports to the places to avoid."""
    joins = set(read_list(args.joins))
    lines = read_list_lines(args.avoid)
    with open(args.targets) as handle:
        handle.readline()
        for line in handle:
            row = line.rstrip('\n').split('\t')
            if row[1] in joins:
                lines.append(f'{row[1]} {row[9]} {row[10]}')
    with open(args.avoid, 'w') as handle:
        handle.write(''.join(f'{line}\n' for line in lines))


# RESTORE
def command_restore(args):
    """The spliced DEF with every moved neighbour back on its released wiring, but for those that a
    rule check of such a DEF found at a marker, which keep the wiring the route gave them."""
    text = open(args.definition).read()
    head, entries, tail = split_nets(text)
    _, released, _ = split_nets(open(args.released).read())
    moved = [net for net in read_list(args.moved) if entries[net] != released[net]]
    keep = set(read_list(args.keep))
    if args.markers:
        boxes = []
        for match in re.finditer(r'violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - '
                                 r'\(\s*([\d.]+),\s*([\d.]+)\s*\)', open(args.markers).read()):
            if match.group(1) in WIRING_NOTES:
                continue
            keep |= set(re.findall(r'net:(\S+)', match.group(2))) & set(moved)
            x1, y1, x2, y2 = (round(float(v) * 1000) for v in match.groups()[2:])
            boxes.append((x1 - args.reach, y1 - args.reach, x2 + args.reach, y2 + args.reach))
        for net in moved:
            rects = [box for entry in (entries[net], released[net]) for e in parse_entry(entry)[1] for (_, box) in shapes(e)]
            if any(r[0] < b[2] and r[2] > b[0] and r[1] < b[3] and r[3] > b[1] for r in rects for b in boxes):
                keep.add(net)
    for net in moved:
        if net not in keep:
            entries[net] = released[net]
    with open(args.keep_out, 'w') as handle:
        handle.write(''.join(f'{net}\n' for net in sorted(keep)))
    with open(args.out, 'w') as handle:
        handle.write(head)
        handle.writelines(entries.values())
        handle.write(tail)
    print(f'wires.py: {len(moved)} neighbours moved by the route, {len(keep)} keep their new wiring')


# NEIGHBOURS
# The cut that a join's port carries has no metal of the new net around it in the scratch session.
STAND_IN_MARKERS = {'Lef58Enclosure'}
# The router's notes on wiring, which are no rules of the kit.
WIRING_NOTES = {'DeadEnd', 'LoosePatch', 'Tie'}


def command_movable(args):
    """Signal nets with no wire above M4 that lie within reach of a marker of the first join route, and
    are neither clock nets nor nets whose pins change."""
    text = open(args.definition).read()
    _, entries, _ = split_nets(text)
    changed = set(read_pins(args.pins))
    boxes = []
    for match in re.finditer(r'violation type: ([^\n]+)\n[^\n]*\n\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - '
                             r'\(\s*([\d.]+),\s*([\d.]+)\s*\)', open(args.markers).read()):
        if match.group(1) in STAND_IN_MARKERS:
            continue
        x1, y1, x2, y2 = (round(float(v) * 1000) for v in match.groups()[1:])
        boxes.append((x1 - args.reach, y1 - args.reach, x2 + args.reach, y2 + args.reach))
    found = []
    for net, entry in entries.items():
        if net in changed or net.startswith('eco_join_') or '+ USE CLOCK' in entry or '+ ROUTED' not in entry:
            continue
        elements = parse_entry(entry)[1]
        if any(e.is_high() for e in elements):
            continue
        rects = [box for e in elements for (_, box) in shapes(e)]
        if any(r[0] < b[2] and r[2] > b[0] and r[1] < b[3] and r[3] > b[1] for r in rects for b in boxes):
            found.append(net)
    with open(args.out, 'w') as handle:
        handle.write(''.join(f'{net}\n' for net in found))
    # Nets whose pins change and that a marker names are routed again below M5 in the next route.
    owners = {}
    with open(args.joins) as handle:
        handle.readline()
        for line in handle:
            if line.strip():
                row = line.split('\t')
                owners[row[1]] = row[0]
    # Of two such nets at one marker, the one that lost a pin goes, as its cut-back end is the likelier
    # cause, or else the one with fewer pins, since routing a net again below M5 lengthens it.
    pins = read_pins(args.pins)
    lost = {net for net, shapes in pins.items() if any(s['role'] == 'left' for s in shapes)}
    size = {net: len({(s['inst'], s['pin']) for s in shapes}) for net, shapes in pins.items()}
    named = set()
    retarget = set()
    for match in re.finditer(r'violation type: ([^\n]+)\n\s*srcs: ([^\n]*)', open(args.markers).read()):
        if match.group(1) in STAND_IN_MARKERS:
            continue
        names = re.findall(r'net:(\S+)', match.group(2))
        # A marker at a join moves the join's port rather than routing its net again.
        joined = [name for name in names if name in owners]
        if joined:
            retarget.update(joined)
            continue
        nets = set(names) & changed
        if nets:
            named.add(min(nets, key=lambda net: (net not in lost, size[net], net)))
    with open(args.escalate, 'w') as handle:
        handle.write(''.join(f'{net}\n' for net in sorted(named)))
    with open(args.retarget, 'w') as handle:
        handle.write(''.join(f'{join}\n' for join in sorted(retarget)))
    print(f'wires.py: {len(boxes)} markers, {len(found)} neighbours free to move, {len(named)} changed nets named, {len(retarget)} joins to move')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prune')
    first.add_argument('--def', dest='definition', required=True)
    first.add_argument('--pins', required=True)
    first.add_argument('--out', required=True)
    first.add_argument('--report', required=True)
    first.add_argument('--joins', required=True)
    second = commands.add_parser('splice')
    second.add_argument('--def', dest='definition', required=True)
    second.add_argument('--routed', required=True)
    second.add_argument('--joins', required=True)
    second.add_argument('--pins', required=True)
    second.add_argument('--targets', required=True)
    second.add_argument('--movable')
    second.add_argument('--escalated')
    second.add_argument('--out', required=True)
    second.add_argument('--report', required=True)
    third = commands.add_parser('targets')
    third.add_argument('--def', dest='definition', required=True)
    third.add_argument('--joins', required=True)
    third.add_argument('--pins', required=True)
    third.add_argument('--out', required=True)
    third.add_argument('--avoid')
    fourth = commands.add_parser('movable')
    fourth.add_argument('--def', dest='definition', required=True)
    fourth.add_argument('--pins', required=True)
    fourth.add_argument('--markers', required=True)
    fourth.add_argument('--reach', type=int, default=500)
    fourth.add_argument('--out', required=True)
    fourth.add_argument('--joins', required=True)
    fourth.add_argument('--escalate', required=True)
    fourth.add_argument('--retarget', required=True)
    sixth = commands.add_parser('scratch')
    sixth.add_argument('--def', dest='definition', required=True)
    sixth.add_argument('--joins', required=True)
    sixth.add_argument('--targets', required=True)
    sixth.add_argument('--escalated')
    sixth.add_argument('--out', required=True)
    sixth.add_argument('--ports', required=True)
    sixth.add_argument('--active', required=True)
    seventh = commands.add_parser('restore')
    seventh.add_argument('--def', dest='definition', required=True)
    seventh.add_argument('--released', required=True)
    seventh.add_argument('--moved', required=True)
    seventh.add_argument('--keep')
    seventh.add_argument('--markers')
    seventh.add_argument('--reach', type=int, default=200)
    seventh.add_argument('--keep-out', dest='keep_out', required=True)
    seventh.add_argument('--out', required=True)
    eighth = commands.add_parser('avoid')
    eighth.add_argument('--joins', required=True)
    eighth.add_argument('--targets', required=True)
    eighth.add_argument('--avoid', required=True)
    args = parser.parse_args()
    {'avoid': command_avoid, 'restore': command_restore, 'prune': command_prune, 'splice': command_splice, 'targets': command_targets,
     'movable': command_movable, 'scratch': command_scratch}[args.command](args)


if __name__ == '__main__':
    main()
