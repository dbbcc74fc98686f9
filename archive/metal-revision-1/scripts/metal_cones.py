#!/usr/bin/env python3
"""Check that a metal revision changes the logic of the given registers and of no other.

Every instance whose cell or connections differ between the parent's netlist and the revision's is
followed forward through combinational cells, in both netlists, to the registers and ports it
reaches. Each register reached must be one of those given, and each of those must be reached.
"""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout"}


def load(path):
    """Instances with their cell and pins, and the loads of each net."""
    cells = {}
    loads = defaultdict(list)
    for cell, name, body in INSTANCE.findall(open(path).read()):
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS and not pin.startswith("rd_out"):
                loads[net].append(name)
    if not cells:
        raise SystemExit(f"no instances in {path}")
    return cells, loads


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or "fakeram" in cell


def register_name(name, renamed):
    name = renamed.get(name, name)
    return re.split(r"\$", name.lstrip("\\"))[0].strip()


def reached(cells, loads, start, renamed):
    """Registers and macros that the outputs of the start instances reach through logic."""
    found = set()
    seen = set()
    todo = []
    for name in start:
        if name not in cells:
            continue
        cell, pins = cells[name]
        if is_register(cell):
            found.add(register_name(name, renamed))
        todo.extend(net for pin, net in pins.items() if pin in OUTPUTS)
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in loads.get(net, []):
            cell, pins = cells[load]
            if is_register(cell):
                found.add(register_name(load, renamed))
            else:
                todo.extend(n for pin, n in pins.items() if pin in OUTPUTS)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--parent", required=True, help="netlist of metal revision 0")
    parser.add_argument("--revision", required=True, help="netlist of the metal revision")
    parser.add_argument("--register", action="append", required=True, help="a register that may change")
    parser.add_argument("--map", help="file of 'INSTANCE REGISTER' lines for spare flops put to use")
    args = parser.parse_args()

    renamed = {}
    if args.map:
        for line in open(args.map):
            if line.strip():
                instance, register = line.split()
                renamed[instance] = register
    before, before_loads = load(args.parent)
    after, after_loads = load(args.revision)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    added = [name for name in changed if name not in before or name not in after]
    if added:
        print(f"METAL-CONES FAIL: instances added or removed: {added[:10]}")
        return 1
    hit = reached(before, before_loads, changed, renamed) | reached(after, after_loads, changed, renamed)
    extra = sorted(hit - set(args.register))
    missing = sorted(set(args.register) - hit)
    if extra or missing:
        print(f"METAL-CONES FAIL: {len(changed)} changed instances reach {sorted(hit)}; not allowed {extra}, not reached {missing}")
        return 1
    print(f"METAL-CONES PASS: {len(changed)} changed instances reach {sorted(hit)} alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
