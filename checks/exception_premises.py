#!/usr/bin/env python3
"""Checks, on the routed netlists of both levels, the wiring that the top's false paths inside one
clock rest on (doc/verification.rst, Timing exceptions).

    python3 checks/exception_premises.py TILE_NETLIST TOP_NETLIST
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((\\\S+\s|[^()]*?)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[RL]$")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire"):
                continue
            connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
            self.cells[name.strip()] = (cell, connections)
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((name.strip(), pin))
        if not self.cells:
            raise SystemExit(f"exception premises: no cell found in {path}")
        for name, (cell, connections) in self.cells.items():
            for pin in ("Y", "Q", "QN", "GCLK"):
                if pin in connections:
                    self.driver[connections[pin]] = name

    def source(self, net):
        """The port or cell output that drives a net, looking through buffers."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.ports and self.ports[net] == "input":
                return ("port", net)
            name = self.driver.get(net)
            if name is None:
                return ("open", net)
            cell, connections = self.cells[name]
            if not BUFFER.match(cell):
                return ("cell", f"{cell} {name}")
            net = connections["A"]
        return ("loop", net)

    def sinks(self, net):
        """Every cell pin that a net reaches, looking through buffers."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for name, pin in self.loads.get(current, []):
                cell, connections = self.cells[name]
                if BUFFER.match(cell) and pin == "A":
                    pending.append(connections["Y"])
                elif connections.get(pin) == current and pin not in ("Y", "Q", "QN", "GCLK"):
                    found.append((cell, name, pin))
            if current in self.ports and self.ports[current] == "output":
                found.append(("port", current, ""))
        return found


def expect_source(netlist, level, cells, pin, port, misses):
    count = 0
    for name, (cell, connections) in netlist.cells.items():
        if not re.match(cells, cell):
            continue
        count += 1
        origin = netlist.source(connections.get(pin, ""))
        if origin != ("port", port):
            misses.append(f"{level}: {cell} {name} {pin} comes from {origin[0]} {origin[1]}, not the port {port}")
    if count == 0:
        misses.append(f"{level}: no {cells} cell found")
    return count


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    tile = Netlist(sys.argv[1])
    top = Netlist(sys.argv[2])
    misses = []

    # Scan enable selects the scan input of every scan flop of both levels and holds every clock gate of
    # both levels open, so that no gate samples its enable while shifting.
    gates = expect_source(top, "top", r"ICG", "SE", "scan_en", misses)
    top_flops = expect_source(top, "top", r"SDFH", "SE", "scan_en", misses)
    tile_flops = expect_source(tile, "tile", r"SDFH", "SE", "scan_en", misses)
    tile_gates = expect_source(tile, "tile", r"ICG", "SE", "scan_en", misses)
    tiles = expect_source(top, "top", r"ldpc_tile$", "scan_en", "scan_en", misses)

    # A tile register is a scan flop or one of its lockup latches.
    for name, (cell, connections) in tile.cells.items():
        if re.match(r"(DFF|DHL|DLL|SDFL|ASYNC)", cell) and not (cell.startswith("DLL") and name.startswith("scan_lockup_")):
            misses.append(f"tile: register {cell} {name} is not a scan flop")

    # A tile's scan inputs reach scan inputs of flops alone.
    for bit in range(8):
        for cell, name, pin in tile.sinks(f"scan_in[{bit}]"):
            if not (cell.startswith("SDFH") and pin == "SI"):
                misses.append(f"tile: scan_in[{bit}] reaches {cell} {name} {pin}")

    # The scan_out retiming flops drive the scan_out ports alone.
    retime = [name for name in top.cells if name.startswith("\\u_scan_retime.scan_out_q")]
    if len(retime) != 8:
        misses.append(f"top: {len(retime)} scan_out retiming flops, expected 8")
    for name in retime:
        cell, connections = top.cells[name]
        output = connections.get("QN", connections.get("Q"))
        for sink in top.sinks(output):
            if not (sink[0] == "port" and sink[1].startswith("scan_out[")):
                if not re.match(r"INV", sink[0]):
                    misses.append(f"top: {name} reaches {sink[0]} {sink[1]} {sink[2]}")
                    continue
                inverter = top.cells[sink[1]][1]["Y"]
                for inner in top.sinks(inverter):
                    if not (inner[0] == "port" and inner[1].startswith("scan_out[")):
                        misses.append(f"top: {name} reaches {inner[0]} {inner[1]} {inner[2]}")

    for miss in misses:
        print(f"exception premises: FAIL {miss}")
    if misses:
        return 1
    print(f"exception premises: PASS, {gates} top and {tile_gates} tile clock gates and {top_flops} top and "
          f"{tile_flops} tile scan flops on scan_en, {tiles} tiles' scan_en on the port, tile scan "
          f"inputs into scan inputs alone, 8 retiming flops into scan_out alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
