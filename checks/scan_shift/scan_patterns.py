#!/usr/bin/env python3
"""Scan shift check: stimulus and probes from the chain order files, then every unloaded and probed bit against them."""

import argparse
import json
import random
import re
import sys
from collections import deque
from pathlib import Path

PATHS = 8
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
ORDER_FIELDS = ("chain", "position", "instance", "cell", "clock", "inverted")
PATH_FIELDS = ("path", "step", "instance", "cell", "chain", "clock", "flops", "latches", "length", "inverted")
SHOWN_MISMATCHES = 4
PROBES_PER_TASK = 2048


# NETLISTS AND CHAIN ORDER FILES
def netlist_cells(path):
    """Instance name to cell name, for the first module of a flat netlist."""
    return {instance.lstrip("\\"): cell for cell, instance in INSTANCE.findall(Path(path).read_text())}


def read_rows(path, fields, key):
    """Rows of a chain order or scan path file, grouped by their first field and sorted by their second."""
    groups = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        values = line.split()
        if len(values) != len(fields):
            sys.exit(f"{path}:{number}: expected {' '.join(fields)}")
        row = dict(zip(fields, values))
        try:
            index = (int(row[fields[0]]), int(row[fields[1]]))
            if row["inverted"] not in ("0", "1"):
                raise ValueError
        except ValueError:
            sys.exit(f"{path}:{number}: unparsed line {line!r}")
        groups.setdefault(index[0], []).append((index[1], row))
    if sorted(groups) != list(range(PATHS)):
        sys.exit(f"{path}: {key}s {sorted(groups)}, expected 0 to {PATHS - 1}")
    ordered = {}
    for group, entries in groups.items():
        entries.sort(key=lambda entry: entry[0])
        if [index for index, _ in entries] != list(range(len(entries))):
            sys.exit(f"{path}: {key} {group} has gaps or repeats in its {fields[1]}s")
        ordered[group] = [row for _, row in entries]
    return ordered


class Chain:
    """One chain as its order file gives it: the flops with the sense in which each holds the bit at
    the chain's input, and the sense at its end."""

    def __init__(self, flops, senses, end, end_sense):
        self.flops = flops
        self.senses = senses
        self.end = end
        self.end_sense = end_sense


def read_order(path, cells):
    """Every chain of a level, its scan flops in order and its lockup latch checked and left out."""
    chains = []
    for chain, rows in sorted(read_rows(path, ORDER_FIELDS, "chain").items()):
        *elements, end = rows
        if not elements:
            sys.exit(f"{path}: chain {chain} has no elements")
        for row in elements:
            cell = cells.get(row["instance"])
            if cell is None:
                sys.exit(f"{path}: chain {chain}: {row['instance']} is not in the netlist")
            if cell != row["cell"]:
                sys.exit(f"{path}: chain {chain}: {row['instance']} is {cell} in the netlist, not {row['cell']}")
        kinds = ["flop" if row["cell"].startswith("SDF") else "latch" if row["cell"].startswith("DLL") else row["cell"]
                 for row in elements]
        if kinds[-1] != "latch" or any(kind != "flop" for kind in kinds[:-1]):
            odd = [f"{row['instance']} ({kind})" for row, kind in zip(elements, kinds) if kind != "flop"]
            sys.exit(f"{path}: chain {chain} must be scan flops ending in one lockup latch: {', '.join(odd)}")
        flops = elements[:-1]
        chains.append(Chain([row["instance"] for row in flops], [int(row["inverted"]) for row in flops],
                            end["instance"], int(end["inverted"])))
    return chains


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# PREPARE
def tile_paths(arguments):
    """Each tile chain alone, from the tile's scan_in to its scan_out."""
    chains = read_order(arguments.tile_order, netlist_cells(arguments.tile_netlist))
    for index, chain in enumerate(chains):
        if chain.end != f"scan_out[{index}]":
            sys.exit(f"{arguments.tile_order}: chain {index} ends at {chain.end}, not at scan_out[{index}]")
    return [{"flops": [("dut", flop) for flop in chain.flops], "senses": chain.senses,
             "out_sense": chain.end_sense, "retimed": False} for chain in chains]


def top_paths(arguments):
    """Each path as the scan path file lists it: the top chain, the tile chains and a retiming flop."""
    tile_chains = read_order(arguments.tile_order, netlist_cells(arguments.tile_netlist))
    top_chains = read_order(arguments.top_order, netlist_cells(arguments.top_netlist))
    paths = []
    for index, rows in sorted(read_rows(arguments.paths, PATH_FIELDS, "path").items()):
        where = f"{arguments.paths}: path {index}"
        first, *segments, last = rows
        if first["instance"] != f"scan_in[{index}]" or last["instance"] != f"scan_out[{index}]":
            sys.exit(f"{where} runs from {first['instance']} to {last['instance']}")
        path = {"flops": [], "senses": [], "out_sense": int(last["inverted"]), "retimed": False}
        length = 0
        for row in segments:
            if path["retimed"]:
                sys.exit(f"{where}: {row['instance']} follows the retiming flop")
            if row["chain"] == "-":
                if int(row["flops"]) != 1:
                    sys.exit(f"{where}: {row['instance']} is listed with {row['flops']} flops")
                path["retimed"] = True
                length += 1
            else:
                top = row["instance"] == row["cell"]
                chain = (top_chains if top else tile_chains)[int(row["chain"])]
                if int(row["flops"]) != len(chain.flops):
                    sys.exit(f"{where}: {row['instance']} chain {row['chain']} has {row['flops']} flops here "
                             f"and {len(chain.flops)} in its chain order")
                scope = "dut" if top else f"dut.{escaped(row['instance'])}"
                entry = int(row["inverted"]) ^ chain.end_sense
                path["flops"] += [(scope, flop) for flop in chain.flops]
                path["senses"] += [entry ^ sense for sense in chain.senses]
                length += len(chain.flops)
            if int(row["length"]) != length:
                sys.exit(f"{where}: length {row['length']} at {row['instance']}, its chains add up to {length}")
        if int(last["length"]) != length:
            sys.exit(f"{where}: length {last['length']} at scan_out, its chains add up to {length}")
        paths.append(path)
    return paths


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    setups = tile_paths(arguments) if arguments.mode == "tile" else top_paths(arguments)
    paths = [setup["flops"] for setup in setups]

    flops = sum(len(path) for path in paths)
    longest = max(len(path) for path in paths)
    phase_cycles = longest + 2 + arguments.extra_cycles
    stream_cycles = 3 * phase_cycles
    rng = random.Random(arguments.seed)
    stream = [rng.getrandbits(PATHS) for _ in range(stream_cycles)]

    # Probes are read by tasks at the few points that print them, since continuous taps on every
    # flop would slow each shift cycle; the tasks are kept short for the compilers.
    with open(out / "scan_probes.svh", "w") as probes:
        probes.write("// Generated by checks/scan_shift/scan_patterns.py from the chain files.\n")
        flops_in_order = [f"{scope}.{escaped(instance)}" for path in paths for scope, instance in path]
        tasks = 0
        for start in range(0, len(flops_in_order), PROBES_PER_TASK):
            probes.write(f"\ntask automatic sample_probes_{tasks}();\n")
            for index in range(start, min(start + PROBES_PER_TASK, len(flops_in_order))):
                flop = flops_in_order[index]
                probes.write(f"  probe_q[{index}] = {flop}.QN;\n")
                probes.write(f"  probe_d[{index}] = {flop}.D;\n")
                probes.write(f"  probe_clk[{index}] = {flop}.CLK;\n")
            probes.write("endtask\n")
            tasks += 1
        probes.write("\ntask automatic sample_probes();\n")
        for task in range(tasks):
            probes.write(f"  sample_probes_{task}();\n")
        probes.write("endtask\n")
    with open(out / "scan_plan.svh", "w") as plan:
        plan.write("// Generated by checks/scan_shift/scan_patterns.py.\n")
        plan.write(f"localparam int PHASE_CYCLES = {phase_cycles};\n")
        plan.write(f"localparam int CAPTURE_PULSES = {arguments.pulses};\n")
        plan.write(f"localparam int FLOPS = {flops};\n")
        plan.write(f"localparam int STREAM_CYCLES = {stream_cycles};\n")
    (out / "stream.memh").write_text("".join(f"{value:02x}\n" for value in stream))
    (out / "paths.json").write_text(json.dumps({
        "mode": arguments.mode, "pulses": arguments.pulses, "phase_cycles": phase_cycles,
        "paths": [[f"{scope}.{instance}" for scope, instance in path] for path in paths],
        "senses": [setup["senses"] for setup in setups], "out_senses": [setup["out_sense"] for setup in setups],
        "retimed": [setup["retimed"] for setup in setups]}))
    lengths = " ".join(str(len(path) + setup["retimed"]) for path, setup in zip(paths, setups))
    print(f"scan_patterns: {arguments.mode} mode, {flops} chain flops, path lengths {lengths}, "
          f"{phase_cycles} cycles per shift phase")


# COMPARE
def flip(bit, mask):
    return None if bit is None else bit ^ mask


class Path_model:
    """One scan path at cycle level, with None for an unknown bit. v is a plain shift register of the
    scan input, and the flop at position k holds QN = v[k] ^ senses[k], the sense given by the chain
    order files (each scan flop inverts, SI to QN). scan_out shows the last bit in out_sense."""

    def __init__(self, senses, out_sense, retimed):
        self.senses = senses
        self.out_sense = out_sense
        self.retimed = retimed
        self.values = deque([None] * len(senses))
        self.retime = None

    def set_states(self, states):
        self.values = deque(flip(bit, sense) for bit, sense in zip(states, self.senses))

    def states(self):
        return [flip(bit, sense) for bit, sense in zip(self.values, self.senses)]

    def last(self):
        return flip(self.values[-1], self.out_sense)

    def shift(self, scan_in):
        """One shift cycle; returns scan_out at the end of the cycle."""
        before = self.last()
        self.values.appendleft(scan_in)
        self.values.pop()
        if self.retimed:
            self.retime = before
            return before
        return self.last()


def compare(arguments):
    out = Path(arguments.out)
    setup = json.loads((out / "paths.json").read_text())
    paths = setup["paths"]
    offsets = [0]
    for path in paths:
        offsets.append(offsets[-1] + len(path))
    stream = [int(line, 16) for line in (out / "stream.memh").read_text().split()]
    models = [Path_model(senses, out_sense, retimed)
              for senses, out_sense, retimed in zip(setup["senses"], setup["out_senses"], setup["retimed"])]

    failures = {}
    counts = {"out": 0, "probe": 0, "capture": 0, "clocked": 0}

    def fail(label, text):
        failures.setdefault(label, []).append(text)

    def split(bits):
        # The bench pads the probe to whole pieces of 1024 bits.
        flat = [int(bit) if bit in "01" else None for bit in reversed(bits)]
        if len(flat) != -(-offsets[-1] // 1024) * 1024 or any(bit != 0 for bit in flat[offsets[-1]:]):
            sys.exit(f"scan_patterns: probe of {len(flat)} bits does not hold {offsets[-1]} flops")
        return [flat[offsets[p]:offsets[p + 1]] for p in range(PATHS)]

    def bits_of(text):
        """scan_out as printed in binary, bit p at index p, None where unknown."""
        if len(text) != PATHS:
            sys.exit(f"scan_patterns: scan_out {text!r} is not {PATHS} bits")
        return [int(bit) if bit in "01" else None for bit in reversed(text)]

    def show(bit):
        return "x" if bit is None else str(bit)

    def check_states(label, probed):
        for p, model in enumerate(models):
            expected = model.states()
            known = [(k, got, want) for k, (got, want) in enumerate(zip(probed[p], expected)) if want is not None]
            bad = [k for k, got, want in known if got != want]
            counts["probe"] += len(known)
            if bad:
                names = ", ".join(f"{k} {paths[p][k]}" for k in bad[:3])
                fail(f"flops after {label}", f"path {p} holds {len(bad)} wrong flops, first at position {names}")

    dump = (out / "dump.txt").read_text().splitlines()
    if not dump or not dump[-1].startswith("end "):
        sys.exit("scan_patterns: the simulation dump is missing or cut short")
    cursor = 0
    data = None
    clocked = None
    for line in dump:
        fields = line.split()
        kind = fields[0]
        if kind == "q" and fields[1] == "start":
            for model, states in zip(models, split(fields[2])):
                model.set_states(states)
        elif kind == "q" and fields[1].startswith("capture"):
            probed = split(fields[2])
            for p, model in enumerate(models):
                # A flop whose clock pin saw the pulse loads its functional D (QN = !D); one behind a
                # closed gate keeps its state.
                before = model.states()
                want = [flip(d, 1) if pulsed else old if pulsed == 0 else None
                        for d, pulsed, old in zip(data[p], clocked[p], before)]
                bad = [k for k, (got, expected) in enumerate(zip(probed[p], want)) if expected is None or got != expected]
                counts["capture"] += len(probed[p])
                counts["clocked"] += sum(pulsed == 1 for pulsed in clocked[p])
                if bad:
                    names = ", ".join(f"{k} {paths[p][k]}" for k in bad[:3])
                    fail(f"flops after {fields[1]}", f"path {p} has {len(bad)} flops that did not capture as expected, first {names}")
                if model.retimed:
                    model.retime = model.last()
                model.set_states(probed[p])
        elif kind == "d":
            data = split(fields[2])
        elif kind == "clk":
            clocked = split(fields[2])
        elif kind == "q":
            check_states(fields[1], split(fields[2]))
        elif kind == "out" and fields[1] == "capture":
            value = bits_of(fields[3])
            for p, model in enumerate(models):
                want = model.retime if model.retimed else model.last()
                counts["out"] += 1
                if want is None or value[p] != want:
                    fail("scan_out after capture", f"scan_out[{p}] is {show(value[p])}, expected {show(want)}")
        elif kind == "out":
            # The bench sets scan_in just after phase 0 rises, so a cycle shifts in the value of the one before.
            value = bits_of(fields[3])
            scan_in = stream[cursor - 1] if cursor else 0
            cursor += 1
            for p, model in enumerate(models):
                want = model.shift(scan_in >> p & 1)
                if want is None:
                    continue
                counts["out"] += 1
                if value[p] != want:
                    fail(f"scan_out in {fields[1]}", f"cycle {fields[2]}: scan_out[{p}] is {show(value[p])}, expected {want}")
        elif kind == "end":
            if int(fields[1]) != cursor:
                sys.exit(f"scan_patterns: the bench shifted {fields[1]} cycles, the dump shows {cursor}")
        else:
            sys.exit(f"scan_patterns: unparsed dump line {line[:60]!r}")

    summary = (f"{counts['out']} scan_out bits, {counts['probe']} probed flop states, "
               f"{counts['capture']} flops through capture ({counts['clocked']} clocked)")
    total = 0
    for label, texts in failures.items():
        total += len(texts)
        print(f"  {label}: {len(texts)} mismatches")
        for text in texts[:SHOWN_MISMATCHES]:
            print(f"    {text}")
    if total or counts["out"] == 0 or counts["probe"] == 0 or counts["capture"] == 0:
        print(f"SCAN SHIFT FAIL ({setup['mode']}): {total} mismatches in {summary}")
        return 1
    print(f"SCAN SHIFT PASS ({setup['mode']}): {summary} all as expected")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--mode", choices=("tile", "top"), required=True)
    setup.add_argument("--tile-netlist", required=True)
    setup.add_argument("--tile-order", required=True)
    setup.add_argument("--top-netlist")
    setup.add_argument("--top-order")
    setup.add_argument("--paths")
    setup.add_argument("--pulses", type=int, default=1)
    setup.add_argument("--extra-cycles", type=int, default=16)
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        if arguments.mode == "top" and not (arguments.top_netlist and arguments.top_order and arguments.paths):
            parser.error("top mode needs --top-netlist, --top-order and --paths")
        prepare(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
