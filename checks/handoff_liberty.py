import argparse
import sys


def fail(message):
    print(f"HANDOFF LIBERTY FAIL: {message}")
    sys.exit(1)


# {(kind, port, clock, edge, slew): value or None} of one measurement, with its clock lines.
def read(path):
    values = {}
    clocks = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if line.startswith("# clock "):
            clocks.append(" ".join(words[2:]))
            continue
        if len(words) != 6 or words[0] not in ("setup", "hold", "late", "early"):
            fail(f"unread line in {path}: {line}")
        value = None if words[5] == "none" else float(words[5])
        values[tuple(words[:5])] = value
    if not values:
        fail(f"nothing measured in {path}")
    return values, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="arcs measured flat")
    parser.add_argument("--view", required=True, help="the same arcs measured on the timing view")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--name", required=True, help="the view, for the report")
    args = parser.parse_args()

    flat, flat_clocks = read(args.flat)
    view, view_clocks = read(args.view)
    if flat_clocks != view_clocks:
        fail(f"clocks differ: flat {flat_clocks}, view {view_clocks}")
    if set(flat) != set(view):
        fail(f"the measurements cover different arcs: {sorted(set(flat) ^ set(view))[:5]}")

    misses = []
    compared = 0
    neither = 0
    worst = (0.0, "")
    for key in sorted(flat):
        kind, port, clock, edge, slew = key
        label = f"{port} {kind} {edge} from {clock} at {slew} ps"
        if flat[key] is None or view[key] is None:
            if flat[key] is not view[key]:
                misses.append(f"{label}: a path in only one of flat ({flat[key]}) and view ({view[key]})")
            neither += 1
            continue
        difference = view[key] - flat[key]
        compared += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if abs(difference) > args.tolerance:
            misses.append(f"{label}: view {view[key]:.2f} ps, flat {flat[key]:.2f} ps, {difference:+.2f} ps")

    ports = len({key[1] for key in flat})
    summary = (f"{compared} values of {ports} ports, largest difference {worst[0]:+.2f} ps ({worst[1]}), "
               f"tolerance {args.tolerance:g} ps; {neither} edges with no path in either")
    for miss in misses:
        print(f"  {miss}")
    if misses:
        fail(f"{args.name}: {len(misses)} misses among {summary}")
    print(f"HANDOFF LIBERTY PASS {args.name}: {summary}")


if __name__ == "__main__":
    main()
