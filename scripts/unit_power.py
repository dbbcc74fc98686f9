"""Power of each unit, summed from sign-off's per-instance power report.

The final netlist is flat. Flops, latches, clock gates and macros keep their hierarchical names,
so they belong to the unit that their name begins with. Clock-tree buffers, spare cells and the
scan-output cells are named by the flow and form rows of their own. Every other cell (logic,
buffers that the flow added for slew, hold or ports) goes to the units of the named cells that it
drives through logic alone, its power split equally between them; a cell that drives only output
ports goes to the units that drive it. What reaches no named cell either way is 'top and shared'.

The per-instance report leaves out the power that the limits add to each macro instance
(power.macro_mw); it is added here to the unit that holds the macro, from the limits file.

Usage:
  $PYTHON_EXE scripts/unit_power.py --netlist build/flow/final/tau_top.v \
    --instances build/signoff/tau/power/instances.tsv --limits signoff/tau.limits.toml [--csv FILE]
"""

import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict

from count_cells import OUTPUT_PINS, NetlistError, expand

SHARED = "top and shared"
CLOCK_TREE = "clock tree"

# Units of the plan, by the first part of an instance's name. A lane's generate block counts.
UNIT_NAMES = {
    "u_rx": "tower receiver",
    "u_engine": "window engine",
    "u_ring": "ring buffer",
    "u_compactor": "compactor",
    "u_sorter": "sorter",
    "u_port": "register port",
    "u_config": "configuration",
    "u_reset_core": "reset synchronisers",
    "u_reset_reg": "reset synchronisers",
}
LANE = re.compile(r"g_lane\[(\d+)\]")

# Cells that the flow adds and names: clock tree, spares and scan outputs.
FLOW_CELLS = [
    (re.compile(r"clkbuf_|clkload|macro_clock_buffer_|clk_delay_|reg_clk_delay_"), CLOCK_TREE),
    (re.compile(r"spare_r\d+c\d+_"), "spare cells"),
    (re.compile(r"scan_out_gate_|scan_out_buffer_|scan_lockup"), "scan outputs and lockup"),
]

# Cells with no logic, which the netlist leaves out and the report lists at zero power.
PHYSICAL = re.compile(r"(FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9_]*ASAP7_75t_[A-Z]+")

ORDER = ["window engine", "ring buffer", "compactor", "lane 0", "lane 1", "lane 2", "lane 3",
         "sorter", "tower receiver", "register port", "configuration", "reset synchronisers",
         CLOCK_TREE, "scan outputs and lockup", "spare cells", SHARED]


def fail(message):
    sys.exit(f"unit_power: {message}")


def named_unit(name):
    """The unit of a hierarchical or flow-given name, or None for a cell the flow named by number."""
    for pattern, unit in FLOW_CELLS:
        if pattern.match(name):
            return unit
    if "." not in name:
        return None
    first = name.split(".")[0]
    lane = LANE.fullmatch(first)
    if lane:
        return f"lane {lane.group(1)}"
    if first in UNIT_NAMES:
        return UNIT_NAMES[first]
    fail(f"instance '{name}' begins with '{first}', which is no unit of the plan")


STATEMENT_INSTANCE = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)", re.S)
STATEMENT_DECLARATION = re.compile(r"(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
PIN_START = re.compile(r"\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\(")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports, net widths and instances of a flat structural netlist of one module, read by statement."""
    with open(path) as handle:
        text = handle.read()
    if re.search(r"/\*|//", text):
        raise NetlistError(f"{path}: comments are not read")
    statements = [part.strip() for part in text.split(";")]
    if not statements or statements[-1] != "endmodule":
        raise NetlistError(f"{path}: does not end with endmodule")
    if not statements[0].startswith("module "):
        raise NetlistError(f"{path}: does not begin with a module header")
    ports, widths, instances = {}, {}, {}
    for number, statement in enumerate(statements[1:-1], 2):
        where = f"{path}: statement {number}"
        declaration = STATEMENT_DECLARATION.fullmatch(statement)
        instance = STATEMENT_INSTANCE.fullmatch(statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            widths[plain(name)] = (int(high), int(low)) if high is not None else None
            if kind != "wire":
                ports[plain(name)] = kind
        elif instance:
            cell_type, name, body = instance.groups()
            name = plain(name)
            if name in instances:
                raise NetlistError(f"{where}: instance '{name}' appears twice")
            cell = {"type": cell_type, "inputs": [], "outputs": []}
            position = 0
            while position < len(body):
                start = PIN_START.match(body, position)
                if not start:
                    raise NetlistError(f"{where}: cannot read the pins of '{name}' at '{body[position:position + 40]}'")
                depth, end = 1, start.end()
                while depth and end < len(body):
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    end += 1
                if depth:
                    raise NetlistError(f"{where}: open parenthesis in the pins of '{name}'")
                side = "outputs" if start.group(1) in OUTPUT_PINS else "inputs"
                connection = body[start.end():end - 1]
                cell[side].extend((start.group(1), net) for net in expand(connection, widths, where))
                position = end
                comma = re.compile(r"\s*,?\s*").match(body, position)
                position = comma.end()
            instances[name] = cell
        else:
            raise NetlistError(f"{where}: cannot parse '{statement[:80]}'")
    return ports, widths, instances


def reach(start, neighbours, own, memo):
    """Units of the named cells reached from an unnamed cell through unnamed cells only."""
    stack = [(start, False)]
    open_cells = set()
    while stack:
        name, expanded = stack.pop()
        if name in memo:
            continue
        if expanded:
            units = set()
            for other in neighbours(name):
                if own[other] is None:
                    units |= memo[other]
                else:
                    units.add(own[other])
            memo[name] = frozenset(units)
            open_cells.discard(name)
            continue
        if name in open_cells:
            fail(f"combinational loop through {name}")
        open_cells.add(name)
        stack.append((name, True))
        for other in neighbours(name):
            if own[other] is None and other not in memo:
                stack.append((other, False))
    return memo[start]


def kind_of(cell_type):
    if re.match(r"(S?DFF|SDF|DHL|DLL|ICG)", cell_type):
        return "sequential"
    if not re.search(r"_ASAP7_75t_[A-Z]+$", cell_type):
        return "macro"
    return "logic"


def read_instances(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header is {header}, expected {expected}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields, expected 6")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read the powers {row[2:]}")
            if any(value < 0 for value in values):
                fail(f"{path}:{number}: negative power")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if row[0] in rows:
                fail(f"{path}:{number}: instance '{row[0]}' appears twice")
            rows[row[0]] = (row[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()

    try:
        ports, widths, instances = read_netlist(args.netlist)
    except (NetlistError, OSError) as error:
        fail(str(error))
    report = read_instances(args.instances)
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    # Every cell of the netlist has one row, of its own type; the report's other rows are
    # physical cells at zero power.
    for name, cell in instances.items():
        if name not in report:
            fail(f"instance '{name}' of the netlist has no row in the report")
        if report[name][0] != cell["type"]:
            fail(f"instance '{name}' is a {cell['type']} in the netlist, a {report[name][0]} in the report")
    for name, (cell_type, values) in report.items():
        if name not in instances:
            if not PHYSICAL.fullmatch(cell_type) or values[3] != 0.0:
                fail(f"report row '{name}' ({cell_type}, {values[3]:.3g} W) is not in the netlist")

    # DRIVERS AND LOADS
    driver = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            for bit in expand(name, widths, "port list"):
                driver[bit] = "input port"
    for name, cell in instances.items():
        for _, net in cell["outputs"]:
            if net in driver:
                fail(f"net '{net}' has two drivers, {driver[net]} and {name}")
            driver[net] = name
        for _, net in cell["inputs"]:
            loads[net].append(name)
    for net in loads:
        if net not in driver:
            fail(f"net '{net}' has loads but no driver")

    # Named cells stop the search; the rest pass it on.
    own = {name: named_unit(name) for name in instances}
    for name, cell in instances.items():
        kind = kind_of(cell["type"])
        if kind != "logic" and own[name] is None:
            fail(f"{kind} cell '{name}' has no unit in its name")

    def fanout(name):
        return [load for _, net in instances[name]["outputs"] for load in loads[net]]

    def fanin(name):
        return [driver[net] for _, net in instances[name]["inputs"] if driver[net] in instances]

    forward, backward = {}, {}
    share = {}
    for name in instances:
        if own[name] is not None:
            share[name] = {own[name]: 1.0}
            continue
        units = reach(name, fanout, own, forward) or reach(name, fanin, own, backward) or {SHARED}
        share[name] = {unit: 1.0 / len(units) for unit in units}

    # SUMS, in mW
    columns = ["internal", "switching", "leakage", "macro_mw", "total"]
    table = defaultdict(lambda: dict.fromkeys(columns + ["cells", "split"], 0.0))
    for name, cell in instances.items():
        values = report[name][1]
        added = macro_mw.get(cell["type"], 0.0) if kind_of(cell["type"]) == "macro" else 0.0
        for unit, part in share[name].items():
            row = table[unit]
            row["internal"] += part * values[0] * 1e3
            row["switching"] += part * values[1] * 1e3
            row["leakage"] += part * values[2] * 1e3
            row["macro_mw"] += part * added
            row["total"] += part * (values[3] * 1e3 + added)
            row["cells"] += part
            if len(share[name]) > 1:
                row["split"] += part

    report_mw = sum(values[3] for _, values in report.values()) * 1e3
    added_mw = sum(macro_mw.get(cell["type"], 0.0) for cell in instances.values()
                   if kind_of(cell["type"]) == "macro")
    summed = sum(row["total"] for row in table.values())
    if abs(summed - report_mw - added_mw) > 1e-6 * max(1.0, summed):
        fail(f"units add up to {summed:.6f} mW, the report and the limits to {report_mw + added_mw:.6f}")

    order = [unit for unit in ORDER if unit in table] + sorted(set(table) - set(ORDER))
    header = f"{'unit':<26}{'cells':>9}{'split':>8}" + "".join(f"{column:>11}" for column in columns) + f"{'share':>8}"
    print(header)
    for unit in order:
        row = table[unit]
        print(f"{unit:<26}{row['cells']:>9,.0f}{row['split']:>8,.0f}"
              + "".join(f"{row[column]:>11.3f}" for column in columns)
              + f"{100 * row['total'] / summed:>7.1f}%")
    print(f"{'total':<26}{sum(row['cells'] for row in table.values()):>9,.0f}{'':>8}"
          + "".join(f"{sum(row[column] for row in table.values()):>11.3f}" for column in columns))
    print(f"per-instance report {report_mw:.3f} mW, macro_mw of the limits {added_mw:.3f} mW, "
          f"cells {len(instances):,}")
    top = sorted(order, key=lambda unit: -table[unit]["total"])[:3]
    print("largest: " + ", ".join(f"{unit} {table[unit]['total']:.2f} mW" for unit in top))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "cells", "split_cells"] + [f"{column}_mw" for column in columns])
            for unit in order:
                row = table[unit]
                writer.writerow([unit, f"{row['cells']:.1f}", f"{row['split']:.1f}"]
                                + [f"{row[column]:.4f}" for column in columns])


if __name__ == "__main__":
    main()
