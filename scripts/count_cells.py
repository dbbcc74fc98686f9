import argparse
import re
import sys
from collections import Counter, defaultdict

# Pin directions are not read from Liberty. A cell with another output pin leaves its net
# without a driver, which stops the count.
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
HEADER = re.compile(r"module\s+\S+?\s*\(.*")
PORT_LIST = re.compile(r"[\sA-Za-z0-9_,]*(?:\);)?")
DECLARATION = re.compile(rf"(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({NAME})\s*;")
INSTANCE = re.compile(rf"([A-Za-z_][A-Za-z0-9_]*)\s+({NAME})\s*\(")
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?")
BIT = re.compile(rf"({NAME})\s*(?:\[(\d+)(?::(\d+))?\])?")
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+")
REPORT_TOTAL = re.compile(r"\s*(\d+)\s+[\d.]+\s+cells")
REPORT_CELL = re.compile(r"\s*(\d+)\s+[\d.]+\s+(\S+)")

SHARED = "top and shared"


class NetlistError(Exception):
    pass


def fail(message):
    sys.exit(f"count_cells: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def expand(text, widths, where):
    """Bit nets of one connection: a net, a bit, a part select, a constant or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"{where}: open concatenation '{text}'")
        parts = text[1:-1].split(",")
    else:
        parts = [text] if text else []

    bits = []
    for part in parts:
        part = part.strip()
        if CONSTANT.fullmatch(part):
            continue
        match = BIT.fullmatch(part)
        if not match:
            raise NetlistError(f"{where}: cannot read the connection '{part}'")
        name, high, low = plain(match.group(1)), match.group(2), match.group(3)
        if name not in widths:
            raise NetlistError(f"{where}: net '{name}' is not declared")
        if high is None:
            if widths[name] is None:
                bits.append(name)
                continue
            high, low = widths[name]
        elif low is None:
            low = high
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return bits


def read_netlist(path):
    """Ports, net widths and instances of a flat structural netlist of one module."""
    ports = {}
    widths = {}
    instances = {}
    state = "outside"
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if not text or (text.startswith("/*") and text.endswith("*/")) or text.startswith("//"):
                continue

            if state == "outside":
                if not HEADER.fullmatch(text):
                    raise NetlistError(f"{where}: cannot parse '{text}', expected a module header")
                state = "body" if text.endswith(");") else "header"
            elif state == "header":
                if not PORT_LIST.fullmatch(text):
                    raise NetlistError(f"{where}: cannot parse '{text}' in the port list")
                if text.endswith(");"):
                    state = "body"
            elif state == "body":
                declaration = DECLARATION.fullmatch(text)
                instance = INSTANCE.fullmatch(text)
                if text == "endmodule":
                    state = "ended"
                elif declaration:
                    kind, high, low, name = declaration.groups()
                    widths[plain(name)] = (int(high), int(low)) if high is not None else None
                    if kind != "wire":
                        ports[plain(name)] = kind
                elif instance:
                    name = plain(instance.group(2))
                    if name in instances:
                        raise NetlistError(f"{where}: instance '{name}' appears twice")
                    current = {"type": instance.group(1), "inputs": [], "outputs": []}
                    instances[name] = current
                    state = "pins"
                else:
                    raise NetlistError(f"{where}: cannot parse '{text}'")
            elif state == "pins":
                if text == ");":
                    state = "body"
                    continue
                match = PIN.fullmatch(text)
                if not match:
                    raise NetlistError(f"{where}: cannot parse '{text}' as a pin connection")
                pin, connection = match.groups()
                side = "outputs" if pin in OUTPUT_PINS else "inputs"
                current[side].extend((pin, net) for net in expand(connection, widths, where))
            else:
                raise NetlistError(f"{where}: cannot parse '{text}' after endmodule")

    if state != "ended":
        raise NetlistError(f"{path}: ends before endmodule, inside the {state}")
    return ports, widths, instances


def read_report(path):
    """Total and count by cell type from the synthesis cell report."""
    total = None
    counts = Counter()
    with open(path) as handle:
        for line in handle:
            match = REPORT_TOTAL.fullmatch(line.rstrip())
            if match:
                total = int(match.group(1))
                continue
            match = REPORT_CELL.fullmatch(line.rstrip())
            if match and total is not None:
                counts[match.group(2)] += int(match.group(1))
    if total is None:
        fail(f"{path}: no cell total found")
    return total, counts


def kind_of(cell_type):
    if cell_type.startswith("DFF"):
        return "flop"
    if cell_type.startswith(("DHL", "DLL")):
        return "latch"
    if cell_type.startswith("ICG"):
        return "clock gate"
    if not re.search(r"_ASAP7_75t_[A-Z]+$", cell_type):
        return "macro"
    return "logic"


def unit_of(name):
    """Top-level instance of a hierarchical name, with the generate block it sits in."""
    if "." not in name:
        return SHARED
    parts = name.split(".")
    index = 0
    while parts[index].startswith("g_") and index + 1 < len(parts) - 1:
        index += 1
    return ".".join(parts[:index + 1])


def reach(start, neighbours, kinds, memo):
    """Units of the named cells reached from a logic cell through logic only."""
    stack = [(start, False)]
    open_cells = set()
    while stack:
        name, expanded = stack.pop()
        if name in memo:
            continue
        if expanded:
            units = set()
            for other in neighbours(name):
                if kinds[other] == "logic":
                    units |= memo[other]
                else:
                    units.add(unit_of(other))
            memo[name] = frozenset(units)
            open_cells.discard(name)
            continue
        if name in open_cells:
            fail(f"combinational loop through {name}")
        open_cells.add(name)
        stack.append((name, True))
        for other in neighbours(name):
            if kinds[other] == "logic" and other not in memo:
                stack.append((other, False))
    return memo[start]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cell_report")
    args = parser.parse_args()

    try:
        ports, widths, instances = read_netlist(args.netlist)
        port_bits = {name: expand(name, widths, "port list") for name in ports}
        report_total, report_counts = read_report(args.cell_report)
    except (NetlistError, OSError) as error:
        fail(str(error))

    # DRIVERS AND LOADS
    driver = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        for bit in port_bits[name]:
            if direction == "input":
                driver[bit] = "input port"
    for name, cell in instances.items():
        for pin, net in cell["outputs"]:
            if net in driver:
                fail(f"net '{net}' has two drivers, {driver[net]} and {name}")
            driver[net] = name
        for pin, net in cell["inputs"]:
            loads[net].append(name)
    for net in loads:
        if net not in driver:
            fail(f"net '{net}' has loads but no driver")

    kinds = {name: kind_of(cell["type"]) for name, cell in instances.items()}

    def fanout(name):
        return [load for _, net in instances[name]["outputs"] for load in loads[net]]

    def fanin(name):
        return [driver[net] for _, net in instances[name]["inputs"] if driver[net] in instances]

    # INVERTERS ON QN
    flop_of_qn = {net: name for name, cell in instances.items() if kinds[name] == "flop"
                  for pin, net in cell["outputs"] if pin == "QN"}
    qn_inverters = {name for name, cell in instances.items()
                    if cell["type"].startswith("INV") and cell["inputs"][0][1] in flop_of_qn}
    qn_nets_only_inverters = [net for net in flop_of_qn if loads[net]
                              and all(instances[load]["type"].startswith("INV") for load in loads[net])]
    qn_nets_one_inverter = [net for net in qn_nets_only_inverters if len(loads[net]) == 1]

    # UNITS
    forward, backward = {}, {}
    unit = {}
    for name in instances:
        if kinds[name] != "logic":
            unit[name] = unit_of(name)
        elif name in qn_inverters:
            unit[name] = unit_of(flop_of_qn[instances[name]["inputs"][0][1]])
        else:
            units = reach(name, fanout, kinds, forward)
            if len(units) != 1:
                units = reach(name, fanin, kinds, backward)
            unit[name] = next(iter(units)) if len(units) == 1 else SHARED

    rows = defaultdict(Counter)
    for name, cell in instances.items():
        row = rows[unit[name]]
        row["cells"] += 1
        row[kinds[name]] += 1
        if cell["type"].startswith("INV"):
            row["inverters"] += 1
        if name in qn_inverters:
            row["on QN"] += 1

    # CHECKS
    type_counts = Counter(cell["type"] for cell in instances.values())
    summed = sum(row["cells"] for row in rows.values())
    if summed != len(instances):
        fail(f"units add up to {summed} cells, the netlist holds {len(instances)}")
    if len(instances) != report_total:
        fail(f"the netlist holds {len(instances)} cells, the cell report {report_total}")
    for cell_type in sorted(set(type_counts) | set(report_counts)):
        if type_counts[cell_type] != report_counts[cell_type]:
            fail(f"{cell_type}: {type_counts[cell_type]} in the netlist, "
                 f"{report_counts[cell_type]} in the cell report")

    # TABLES
    columns = ["cells", "flop", "latch", "clock gate", "macro", "inverters", "on QN"]
    print(f"{'unit':<20}" + "".join(f"{column:>11}" for column in columns))
    order = sorted(rows, key=lambda key: (key == SHARED, -rows[key]["cells"]))
    for key in order:
        print(f"{key:<20}" + "".join(f"{rows[key][column]:>11,}" for column in columns))
    total = sum(rows.values(), Counter())
    print(f"{'total':<20}" + "".join(f"{total[column]:>11,}" for column in columns))
    print()

    print("flops by type")
    for cell_type, count in sorted(type_counts.items()):
        if kind_of(cell_type) in ("flop", "latch"):
            where = sorted({unit[name] for name, cell in instances.items() if cell["type"] == cell_type})
            shown = ", ".join(where) if len(where) <= 3 else f"{len(where)} units"
            print(f"  {cell_type:<26}{count:>8,}  {shown}")
    if not total["latch"]:
        print("  no latches")
    print()

    share = 100 / len(instances)
    print(f"inverters on a flop's QN                 {len(qn_inverters):>7,}  "
          f"{share * len(qn_inverters):4.1f}% of cells")
    print(f"QN nets whose loads are all inverters    {len(qn_nets_only_inverters):>7,}")
    print(f"QN nets whose only load is one inverter  {len(qn_nets_one_inverter):>7,}  "
          f"{share * len(qn_nets_one_inverter):4.1f}% of cells")
    print(f"cells in the netlist {len(instances):,}, in the cell report {report_total:,}, "
          f"in units {summed:,}")


if __name__ == "__main__":
    main()
