#!/usr/bin/env python3
"""Runs every run of a level's bench on its RTL with the gate monitors bound, or, with --expect-fail,
until a run fails on a changed copy of the RTL."""

import argparse
import json
import pathlib
import subprocess
import sys

PASS = "BENCH PASS"
FAIL = "BENCH FAIL"
UNBOUND = "no gate monitors bound"


def bench_files(design, rtl, bind):
    files = []
    for name in design["files"]:
        if rtl and name.startswith("rtl/"):
            name = str(pathlib.Path(rtl) / name[len("rtl/"):])
        files.append(name)
    bench = list(design["bench"]["files"])
    return files + bench[:-1] + [bind, bench[-1]]


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def first_error(text):
    for line in text.splitlines():
        if "ERROR" in line or "%Error" in line or "Error:" in line:
            return line.strip()
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--bind", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", help="folder that stands in for rtl/")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--label", default="")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- then the command, ending in its top option")
    args = parser.parse_args()
    simulator = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
    if not simulator:
        sys.exit("gate checks: no simulator command")

    design = json.loads(pathlib.Path(args.design).read_text())
    level = design["top"]
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    files = bench_files(design, args.rtl, args.bind)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    label = args.label or level

    failed = []
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        command = simulator + [bench["top"]] + files + plusargs.split() + [f"+period_ns={period}"]
        log = work / f"{name}.log"
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write_text(" ".join(command) + "\n" + result.stdout)
        text = result.stdout
        passed = result.returncode == 0 and PASS in text and FAIL not in text and UNBOUND not in text
        if args.expect_fail:
            if passed:
                print(f"{label}: {name} passes")
                continue
            if FAIL in text:
                print(f"{label}: caught by {name}: {first_error(text)}")
                return 0
            print(f"{label}: {name} did not run to a verdict (exit {result.returncode}), see {log}")
            return 1
        if passed:
            print(f"{label}: {name} passes")
        else:
            reason = UNBOUND if UNBOUND in text else first_error(text) or f"exit {result.returncode}, no {PASS}"
            print(f"{label}: {name} FAILS: {reason}")
            failed.append(name)

    if args.expect_fail:
        print(f"{label}: no run failed, so the change was not found")
        return 1
    if failed:
        print(f"GATE CHECKS FAIL {label}: {', '.join(failed)}")
        return 1
    print(f"GATE CHECKS PASS {label}: {len(bench['plusargs'])} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
