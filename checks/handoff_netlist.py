import argparse
import fnmatch
import re
import sys


def fail(message):
    print(f"HANDOFF NETLIST FAIL: {message}")
    sys.exit(1)


# {instance: master} of a netlist's one module, and how many instances connect each supply.
def netlist(path, supplies):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = re.findall(r"^module\s+(\S+)", text, re.MULTILINE)
    if len(modules) != 1:
        fail(f"{len(modules)} modules in {path}, expected 1")
    instances = {}
    supplied = {supply: 0 for supply in supplies}
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.DOTALL)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        if name in instances:
            fail(f"instance {name} twice in {path}")
        instances[name] = match.group(1)
        for supply in supplies:
            if re.search(rf"\.{supply}\s*\(\s*{supply}\s*\)", match.group(3)):
                supplied[supply] += 1
    if not instances:
        fail(f"no instances in {path}")
    return instances, supplied


def def_components(path):
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return components
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    fail(f"no COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--physical", required=True, help="netlist with physical cells and supplies")
    parser.add_argument("--logical", required=True, help="netlist without physical cells")
    parser.add_argument("--physical-cells", nargs="+", required=True, help="patterns of the cells left out")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    layout = def_components(args.def_file)
    physical, supplied = netlist(args.physical, args.supplies)
    logical, _ = netlist(args.logical, [])
    faults = []

    # The netlist with physical cells holds every placed instance of the layout, each of its master,
    # and connects every one to both supplies.
    for name in sorted(set(layout) ^ set(physical))[:5]:
        where = "layout" if name in layout else "netlist"
        faults.append(f"instance {name} only in the {where}")
    changed = [name for name in set(layout) & set(physical) if layout[name] != physical[name]]
    for name in sorted(changed)[:5]:
        faults.append(f"instance {name} is {physical[name]} in the netlist, {layout[name]} in the layout")
    for supply, count in supplied.items():
        if count != len(physical):
            faults.append(f"{len(physical) - count} instances do not connect {supply}")

    # The other holds exactly those that are not fill, tap or decap cells.
    def is_physical(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in args.physical_cells)

    expected = {name: master for name, master in physical.items() if not is_physical(master)}
    for name in sorted(set(expected) ^ set(logical))[:5]:
        where = "logical netlist" if name in logical else "netlist with physical cells"
        faults.append(f"instance {name} ({physical.get(name, logical.get(name))}) only in the {where}")

    for fault in faults:
        print(f"  {fault}")
    left_out = len(physical) - len(expected)
    summary = (f"{len(physical)} instances as placed, all on both supplies; the logical netlist has "
               f"{len(logical)}, without {left_out} fill, tap and decap cells")
    if faults:
        fail(f"{args.physical}: {len(faults)} faults; {summary}")
    print(f"HANDOFF NETLIST PASS {args.physical}: {summary}")


if __name__ == "__main__":
    main()
