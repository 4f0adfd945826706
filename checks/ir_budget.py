import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
PHASES = 4
TILES = 8
TILES_PER_PHASE = 2
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)")


class Miss(Exception):
    pass


def load(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Miss(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Miss(f"{path} does not parse: {error}")
    report["folder"] = str(folder)
    return report


def check_passed(report, names):
    for name in names:
        check = report.get("checks", {}).get(name)
        if check is None:
            raise Miss(f"{report['folder']}: no {name} check")
        if check.get("status") != "pass":
            raise Miss(f"{report['folder']}: {name} is {check.get('status')}")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Miss(f"{report['folder']}: no figure {name}")
    return float(value)


def drops(report):
    check_passed(report, ("power", "ir"))
    items = {item["name"]: item["text"] for item in report["checks"]["ir"].get("items", [])}
    result = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        if text is None:
            raise Miss(f"{report['folder']}: no drop/{rail} item")
        match = DROP_TEXT.match(text)
        if not match:
            raise Miss(f"{report['folder']}: drop/{rail} does not parse: {text}")
        result[rail] = {"pct": float(match.group(1)), "limit": float(match.group(2)), "mv": float(match.group(3)),
                        "where": match.group(4)}
    return result


def layout_hash(report):
    for path, digest in report.get("inputs", {}).items():
        if path.endswith("6_final.def"):
            return digest[:7]
    raise Miss(f"{report['folder']}: no layout among the inputs")


def own_power(report):
    return figure(report, "power_mw") - figure(report, "macro_power_mw")


def tile_power_in(config):
    data = tomllib.loads(Path(config).read_text())
    value = data.get("power", {}).get("macro_mw", {}).get("ldpc_tile")
    if not isinstance(value, (int, float)):
        raise Miss(f"{config}: no power.macro_mw.ldpc_tile")
    return float(value)


def phase_of(report):
    match = re.search(r"phase(\d)$", report.get("name", ""))
    if not match:
        raise Miss(f"{report['folder']}: {report.get('name')} names no phase")
    return int(match.group(1))


# Power of the 625 ps after a phase's edge. Each phase run gives the cycle average of that phase's energy,
# which all falls in its own window: four times the dynamic part, plus leakage, which flows all the time.
def window_power(top_run, tile_mw, tile_leak_mw):
    top_leak = figure(top_run, "leakage_power_mw")
    top = 4 * (own_power(top_run) - top_leak) + top_leak
    tiles = TILES_PER_PHASE * (4 * (tile_mw - tile_leak_mw) + tile_leak_mw) + (TILES - TILES_PER_PHASE) * tile_leak_mw
    return top, tiles


def phases(runs, tile_run):
    tile_mw = figure(tile_run, "power_mw")
    tile_leak = figure(tile_run, "leakage_power_mw")
    table = {}
    for run in runs:
        check_passed(run, ("power",))
        phase = phase_of(run)
        if phase in table:
            raise Miss(f"phase {phase} is given twice")
        top, tiles = window_power(run, tile_mw, tile_leak)
        table[phase] = {"run": run, "own": own_power(run), "top": top, "tiles": tiles, "window": top + tiles}
    if sorted(table) != list(range(PHASES)):
        raise Miss(f"phase runs cover {sorted(table)}, not 0 to {PHASES - 1}")
    return table


def worst_phase(table):
    return max(table, key=lambda phase: table[phase]["window"])


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def budget(args):
    misses = []
    tile_func, tile_shift = load(args.tile_func), load(args.tile_shift)
    top_func, top_shift, top_worst = load(args.top_func), load(args.top_shift), load(args.top_worst)
    phase_runs = [load(folder) for folder in args.phase]
    table = phases(phase_runs, tile_shift)

    # The top's shift runs count each tile at the tile's own shift power.
    tile_mw = figure(tile_shift, "power_mw")
    for config in args.shift_configs:
        stated = tile_power_in(config)
        if abs(stated / tile_mw - 1) > 0.005:
            misses.append(f"{config} counts a tile at {stated} mW, the tile's shift run gives {tile_mw:.3f} mW")

    worst = worst_phase(table)
    if phase_of(top_worst) != worst:
        misses.append(f"the drop was run at phase {phase_of(top_worst)}, the worst phase is {worst}")
    if abs(own_power(top_worst) / table[worst]["own"] - 1) > 0.001:
        misses.append(f"{top_worst['folder']} draws {own_power(top_worst):.3f} mW of its own, "
                      f"its phase run {table[worst]['own']:.3f} mW")

    # Every run of a level must be on one layout.
    for level, runs in (("tile", [tile_func, tile_shift]), ("top", [top_func, top_shift, top_worst] + phase_runs)):
        layouts = {layout_hash(run) for run in runs}
        if len(layouts) > 1:
            misses.append(f"the {level}'s runs are on {len(layouts)} layouts: {', '.join(sorted(layouts))}")

    # Rows: level, workload, report, factor from the measured run to the row's power.
    rows = [
        ("tile", "func", tile_func, 1.0),
        ("tile", "shift", tile_shift, 1.0),
        ("tile", "shift, phase window", tile_shift, 4.0),
        ("top", "func", top_func, 1.0),
        ("top", "shift", top_shift, 1.0),
        ("top", f"shift, phase {worst} window, bound", top_worst, 4.0),
    ]
    measured = {}
    result_rows = []
    notes = []
    for level, workload, report, factor in rows:
        rail_drops = drops(report)
        measured[(level, workload)] = {rail: rail_drops[rail]["pct"] * factor for rail in RAILS}
        if factor == 1.0:
            power = f"{figure(report, 'power_mw'):.1f} mW"
            at_one = [f"{rail_drops[rail]['pct']:.3f}%" for rail in RAILS]
        else:
            power = f"{figure(report, 'power_mw') * factor:.1f} mW (x{factor:g})"
            at_one = [f"{rail_drops[rail]['pct'] * factor:.3f}% (x{factor:g})" for rail in RAILS]
        at_scale = [f"{rail_drops[rail]['pct'] * factor * args.scale:.3f}%" for rail in RAILS]
        share = rail_drops["VDD"]["limit"] * args.scale
        run = f"{Path(report['folder']).name}, DEF {layout_hash(report)}"
        result_rows.append([level, workload, power] + at_one + at_scale + [f"{share:.2f}%", run])
        for rail in RAILS:
            if rail_drops[rail]["pct"] * factor * args.scale > share:
                notes.append(f"{level}, {workload}, {rail}: over the level's share of {share:.2f}%")

    sums = []
    sum_rows = []
    for tile_workload, top_workload in [("func", "func"), ("shift", "shift"),
                                        ("shift, phase window", f"shift, phase {worst} window, bound")]:
        for rail in RAILS:
            tile = measured[("tile", tile_workload)][rail]
            top = measured[("top", top_workload)][rail]
            total = (tile + top) * args.scale
            sums.append((top_workload, rail, total))
            verdict = "met" if total <= args.limit_pct else "missed"
            sum_rows.append([top_workload, rail, f"{tile:.3f}%", f"{top:.3f}%", f"{tile + top:.3f}%",
                             f"{total:.3f}%", verdict])
            if total > args.limit_pct:
                misses.append(f"{top_workload}, {rail}: {total:.3f}% at {args.scale:g} times the power, "
                              f"over {args.limit_pct}%")

    phase_rows = []
    for phase in range(PHASES):
        entry = table[phase]
        phase_rows.append([str(phase), f"{entry['own']:.3f} mW", f"{entry['top']:.1f} mW", f"{entry['tiles']:.1f} mW",
                           f"{entry['window']:.1f} mW", Path(entry["run"]["folder"]).name])

    # The phases alone must add up to the full shift, or the bench's one-phase window has lost activity.
    phase_sum = sum(entry["own"] for entry in table.values())
    full = own_power(top_shift)
    mean_window = sum(entry["window"] for entry in table.values()) / PHASES
    phase_rows.append(["all", f"{phase_sum:.3f} mW", "", "", f"{mean_window:.1f} mW (mean)",
                       f"{Path(top_shift['folder']).name}: {full:.3f} mW"])
    if abs(phase_sum / full - 1) > 0.02:
        misses.append(f"the phases alone draw {phase_sum:.3f} mW of the top's own, the full shift {full:.3f} mW")

    header = (f".. Generated by checks/ir_budget.py (make power-budget) from the sign-off runs on the "
              f"{args.runs_label}; do not edit.")
    tables = {
        "results": rst_table(["level", "workload", "power", "VDD", "VSS", f"VDD x{args.scale:g}",
                              f"VSS x{args.scale:g}", "share", "run"], result_rows, [7, 14, 13, 12, 12, 9, 9, 7, 17]),
        "sums": rst_table(["workload", "rail", "tile", "top", "sum", f"sum x{args.scale:g}", f"{args.limit_pct:g}%"],
                          sum_rows, [22, 8, 12, 12, 12, 12, 10]),
        "phases": rst_table(["phase", "top, cycle average", "top, window", "tiles, window", "window", "run"],
                            phase_rows, [8, 16, 14, 14, 12, 24]),
    }
    for name, lines in tables.items():
        Path(f"{args.rst_prefix}_{name}.inc").write_text("\n".join([header, ""] + lines))

    for row in result_rows:
        print("power " + " | ".join(row))
    for row in sum_rows:
        print("sum " + " | ".join(row))
    for row in phase_rows:
        print("phase " + " | ".join(row))
    for note in notes:
        print(f"power-budget: note: {note}")
    if misses:
        for miss in misses:
            print(f"power-budget: {miss}")
        print("POWER BUDGET FAIL")
        return 1
    print(f"POWER BUDGET PASS: worst {max(total for _, _, total in sums):.3f}% of {args.limit_pct}% "
          f"at {args.scale:g} times the power")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Static drop of both levels and both workloads against the limit")
    commands = parser.add_subparsers(dest="command", required=True)

    worst = commands.add_parser("worst", help="print the phase whose window draws the most power")
    worst.add_argument("--tile-shift", required=True)
    worst.add_argument("--phase", nargs="+", required=True)

    report = commands.add_parser("budget", help="sum the levels' drops and write the document's tables")
    for name in ("tile-func", "tile-shift", "top-func", "top-shift", "top-worst"):
        report.add_argument(f"--{name}", required=True)
    report.add_argument("--phase", nargs="+", required=True)
    report.add_argument("--shift-configs", nargs="+", required=True)
    report.add_argument("--scale", type=float, default=1.25)
    report.add_argument("--limit-pct", type=float, default=3.0)
    report.add_argument("--runs-label", required=True)
    report.add_argument("--rst-prefix", required=True, help="writes PREFIX_results.inc, _sums.inc and _phases.inc")
    args = parser.parse_args()

    try:
        if args.command == "worst":
            print(worst_phase(phases([load(folder) for folder in args.phase], load(args.tile_shift))))
            return 0
        return budget(args)
    except Miss as miss:
        print(f"power-budget: {miss}")
        print("POWER BUDGET FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
