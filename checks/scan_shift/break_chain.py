#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two flops of one chain swapped, for the check's own fault test."""

import argparse
import re
import sys
from pathlib import Path


def chain_instance(chains, chain, position):
    for line in Path(chains).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and not line.startswith("#") and fields[:2] == [str(chain), str(position)]:
            return fields[2].replace("\\", "")
    sys.exit(f"break_chain: no position {position} in chain {chain} of {chains}")


def si_span(text, instance):
    """Span of the net inside .SI( ) of the instance."""
    name = re.escape(instance)
    header = re.search(rf"^\s*\w+\s+(\\{name} |{name})\s*\(", text, re.MULTILINE)
    if not header:
        sys.exit(f"break_chain: {instance} is not in the netlist")
    end = text.index(");", header.end())
    pin = re.compile(r"\.SI\(\s*([^)]*?)\s*\)").search(text, header.end(), end)
    if not pin:
        sys.exit(f"break_chain: {instance} has no SI pin")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--positions", type=int, nargs=2, default=(10, 20))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    names = [chain_instance(arguments.chains, arguments.chain, position) for position in arguments.positions]
    spans = sorted(si_span(text, name) for name in names)
    first, second = (text[start:end] for start, end in spans)
    text = (text[:spans[0][0]] + second + text[spans[0][1]:spans[1][0]] + first + text[spans[1][1]:])
    Path(arguments.output).write_text(text)
    print(f"break_chain: SI of {names[0]} and {names[1]} swapped")


if __name__ == "__main__":
    main()
