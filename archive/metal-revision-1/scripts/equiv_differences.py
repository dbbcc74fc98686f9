#!/usr/bin/env python3
"""Check that an equivalence run found a difference.

A metal revision's netlist, run against the released RTL, must be found not equivalent: exit 1 with
differing points. A run that gave no answer, passed or left no report fails this check. Where the
difference lies is checked on the netlists themselves (scripts/metal_cones.py), because the run's
list of differing points also holds every point downstream of a register it could not pair.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"EQUIV-DIFF FAIL: no report: {error}")
        return 1
    found = report.get("diagnosis", {}).get("failing_found", 0)
    if report.get("exit_code") != 1 or not found:
        print(f"EQUIV-DIFF FAIL: the run ended with exit {report.get('exit_code')} and {found} differing points: {report.get('why')}")
        return 1
    print(f"EQUIV-DIFF PASS: not equivalent to the released RTL, {found} differing points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
