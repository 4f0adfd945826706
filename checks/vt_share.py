#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed level, from its DEF: at most 28% of the level's own cells
(taps, fill and decap left out, hardened blocks not counted).

    python3 checks/vt_share.py build/ldpc_tile/6_final.def
"""

import re
import sys

LIMIT = 0.28
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def main():
    path = sys.argv[1]
    counts = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("-"):
                continue
            fields = line.split()
            if len(fields) < 3:
                print(f"vt_share: unparsed component line: {line.rstrip()}")
                return 1
            master = fields[2]
            if master.startswith(SKIPPED):
                continue
            match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
            flavour = FLAVOURS[match.group(1)] if match else "block"
            counts[flavour] = counts.get(flavour, 0) + 1
    if not in_components:
        print(f"vt_share: no COMPONENTS section in {path}")
        return 1
    cells = sum(count for flavour, count in counts.items() if flavour != "block")
    if cells == 0:
        print(f"vt_share: no cells in {path}")
        return 1
    share = counts.get("SLVT", 0) / cells
    summary = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
    print(f"vt_share: {path}: {cells} cells ({summary}), SLVT {100 * share:.1f}% against {100 * LIMIT:.0f}%")
    if share > LIMIT:
        print("VT SHARE FAIL")
        return 1
    print("VT SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
