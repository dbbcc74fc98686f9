#!/usr/bin/env python3
"""Check that an equivalence run failed, and on the expected registers alone.

A metal revision's netlist, proved against the released RTL, must differ exactly where the change
is: each point that differs belongs to one of the expected registers, and each of those but the new
state differs somewhere. A run that gave no answer, or that found no difference, fails this check.
"""
import argparse
import json
import re
import sys


def register(name):
    """The register a point belongs to: the name up to any cell suffix or pin."""
    return re.split(r"[$:]", name)[0].lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", action="append", required=True, help="a register that may differ")
    parser.add_argument("--new", action="append", default=[], help="an expected register that the released RTL lacks")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"EQUIV-DIFF FAIL: no report: {error}")
        return 1
    if report.get("exit_code") != 1:
        print(f"EQUIV-DIFF FAIL: the run ended with exit {report.get('exit_code')}, not a difference: {report.get('why')}")
        return 1

    failing = report.get("diagnosis", {}).get("failing", [])
    found = report.get("diagnosis", {}).get("failing_found", len(failing))
    if not failing or found != len(failing):
        print(f"EQUIV-DIFF FAIL: {found} points differ and {len(failing)} are listed")
        return 1
    registers = set()
    unexpected = set()
    for point in failing:
        names = {register(point.get(side, "")) for side in ("golden", "candidate") if point.get(side)}
        hit = {name for name in names if name in args.expect}
        if not hit:
            unexpected.update(names)
        registers.update(hit)
    missing = [name for name in args.expect if name not in registers and name not in args.new]
    if unexpected or missing:
        print(f"EQUIV-DIFF FAIL: unexpected {sorted(unexpected)}, not differing {missing}")
        return 1
    print(f"EQUIV-DIFF PASS: the released RTL differs at {found} points, all on {sorted(registers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
