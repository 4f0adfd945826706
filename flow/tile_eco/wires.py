#!/usr/bin/env python3
"""Wiring edits of the tile's ECO on the DEF of the routed tile.

    wires.py prune  --def IN --pins PINS --out OUT --report REPORT
    wires.py splice --def IN --routed SCRATCH --joins JOINS --pins PINS --out OUT --report REPORT
"""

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
    """The place where two elements meet, or None."""
    for node in first.nodes():
        if second.covers(*node):
            return node
    for node in second.nodes():
        if first.covers(*node):
            return node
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
    return remaining, [elements[i] for i in sorted(dropped)], stubs(elements, links, dropped, moved)


def stubs(elements, links, dropped, moved, cut=72):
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
                shortened = element.cut_back(meets[0][1:], cut)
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


def covered(element, elements):
    """Whether a segment lies on one of the elements, or a via or patch repeats one of them."""
    for other in elements:
        if element.via or element.patch or len(element.points) == 1:
            if other.text.split(None, 1)[-1] == element.text.split(None, 1)[-1]:
                return True
        elif other.layer == element.layer and not other.via and not other.patch and len(other.points) == 2 and \
                all(other.covers(element.layer, x, y) for (x, y) in element.points):
            return True
    return False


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
    for net, join, inst, pin, *_ in joins:
        if join not in routed:
            sys.exit(f'wires.py: the join {join} was not routed')
        _, added = parse_entry(routed[join])
        if not added:
            sys.exit(f'wires.py: the join {join} has no wiring')
        connections, elements = parse_entry(entries[net])
        # The copy of the target segment, which the join carried as its pin, lies on the net's own wire.
        added = [e for e in added if not covered(e, elements)]
        connections = connections.replace(' + USE SIGNAL', f' ( {inst} {pin} ) + USE SIGNAL', 1)
        elements = elements + added
        length = sum(abs(e.points[1][0] - e.points[0][0]) + abs(e.points[1][1] - e.points[0][1])
                     for e in added if len(e.points) == 2) / 1000.0
        shapes = [s for s in pins[net] if s['role'] in ('stays', 'joins')]
        whole = connected(elements, shapes)
        failures += not whole
        entries[net] = write_entry(connections, elements)
        report.write(f'{net}\t{join}\t{len(added)}\t{length:.2f}\t{"yes" if whole else "NO"}\n')
    report.close()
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
    second.add_argument('--out', required=True)
    second.add_argument('--report', required=True)
    args = parser.parse_args()
    if args.command == 'prune':
        command_prune(args)
    else:
        command_splice(args)


if __name__ == '__main__':
    main()
