#!/usr/bin/env python3
"""Copy a netlist with every load of one net tied to a constant, for the check's own fault test."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--net", required=True, help="net or port name as written in the netlist")
    parser.add_argument("--value", default="1'b1")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    pin = re.compile(rf"(\.\w+\(\s*){re.escape(arguments.net)}(\s*\))")
    text, loads = pin.subn(rf"\g<1>{arguments.value}\g<2>", text)
    if loads == 0:
        sys.exit(f"cut_reset: no instance pin is on net {arguments.net}")
    Path(arguments.output).write_text(text)
    print(f"cut_reset: {loads} loads of {arguments.net} tied to {arguments.value}")


if __name__ == "__main__":
    main()
