"""Picture of a supply net's static drop over the layout, from sign-off's voltage report.

Each cell and macro supply pin of ir/NET.voltage.csv has a place and a voltage. The die is cut
into square bins, and each bin shows the largest drop of its pins, from dark blue (no drop) to
red (the worst drop of the map, or --full-mv). Bins with no pin stay black. A macro draws its
current at one supply pin, so each macro, read from the DEF, is filled with the colour of that
pin's drop and outlined in white. The feed points of the net, read from the supply feed file,
are white dots. A bar along the bottom shows the colour scale from 0 to the full
value. The PNG is written with the standard library alone.

Usage:
  $PYTHON_EXE scripts/ir_map.py --voltage build/signoff/tau/ir/VDD.voltage.csv \
    --def build/flow/final/tau_top.def --supply 0.7 [--feed signoff/ir_feed.toml --net VDD] \
    [--full-mv 20] --out doc/ir_vdd.png
"""

import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_def(path):
    """Die box and the placed macros' boxes, in um."""
    units = None
    die = None
    macros = []
    sizes = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path}: no UNITS line")
    units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail(f"{path}: no DIEAREA with two corners")
    die = [int(value) / units for value in match.groups()]
    for name, cell, x, y, orient in re.findall(
            r"- (\S+) (fakeram\S*) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        macros.append((name, cell, int(x) / units, int(y) / units, orient))
    return die, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def colour(fraction):
    """Dark blue through cyan, green and yellow to red."""
    stops = [(0.0, (0, 0, 96)), (0.25, (0, 96, 255)), (0.5, (0, 200, 120)),
             (0.75, (255, 220, 0)), (1.0, (230, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files that give the macros' sizes")
    parser.add_argument("--supply", type=float, required=True, help="the net's ideal voltage")
    parser.add_argument("--ground", action="store_true", help="a ground net: the drop is the voltage itself")
    parser.add_argument("--feed", help="supply feed file, for the feed points")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--full-mv", type=float, help="drop shown in full red; default: the worst")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    columns = int((die[2] - die[0]) / args.bin_um) + 1
    rows = int((die[3] - die[1]) / args.bin_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    peak = (0.0, None)
    count = 0
    macro_names = {name.replace("\\", "") for name, *_ in macros}
    macro_drop = {}
    with open(args.voltage, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{args.voltage}: columns {reader.fieldnames}, expected {sorted(needed)}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{args.voltage}:{number}: cannot read {row}")
            drop = 1e3 * (volts if args.ground else args.supply - volts)
            column, line = int((x - die[0]) / args.bin_um), int((y - die[1]) / args.bin_um)
            if not (0 <= column < columns and 0 <= line < rows):
                fail(f"{args.voltage}:{number}: pin at ({x}, {y}) lies outside the die")
            instance = row["Instance"].replace("\\", "")
            if instance in macro_names:
                macro_drop[instance] = max(drop, macro_drop.get(instance, drop))
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            if drop > peak[0]:
                peak = (drop, (row["Instance"], x, y))
            count += 1
    if not count:
        fail(f"{args.voltage}: no pins")
    full = args.full_mv or peak[0]
    if full <= 0:
        fail("the full-scale drop is not positive")

    scale = args.scale
    bar = 6 * scale
    width, height = columns * scale, rows * scale + bar
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for line in range(rows):
        for column in range(columns):
            value = worst[line][column]
            if value is None:
                continue
            rgb = colour(value / full)
            top = (rows - 1 - line) * scale
            for dy in range(scale):
                pixels[top + dy][column * scale:(column + 1) * scale] = [rgb] * scale

    def to_pixel(x, y):
        return int((x - die[0]) / args.bin_um * scale), int((rows - (y - die[1]) / args.bin_um) * scale)

    white = (255, 255, 255)
    for name, cell, x, y, orient in macros:
        if cell not in sizes:
            fail(f"no LEF gives the size of {cell}")
        w, h = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left, top = to_pixel(x, y + h)
        right, bottom = to_pixel(x + w, y)
        key = name.replace("\\", "")
        if key not in macro_drop:
            fail(f"macro {key} has no supply pin in {args.voltage}")
        rgb = colour(macro_drop[key] / full)
        for py in range(max(top, 0), min(bottom, rows * scale)):
            pixels[py][max(left, 0):min(right, width)] = [rgb] * (min(right, width) - max(left, 0))
        for px in range(max(left, 0), min(right + 1, width)):
            for py in (top, bottom - 1):
                if 0 <= py < rows * scale:
                    pixels[py][px] = white
        for py in range(max(top, 0), min(bottom, rows * scale)):
            for px in (left, right):
                if 0 <= px < width:
                    pixels[py][px] = white

    if args.feed:
        with open(args.feed, "rb") as handle:
            points = tomllib.load(handle).get("power", {}).get("sources", {}).get(args.net, [])
        if not points:
            fail(f"{args.feed}: no feed points for {args.net}")
        for _, x, y in points:
            px, py = to_pixel(x, y)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    if 0 <= px + dx < width and 0 <= py + dy < rows * scale:
                        pixels[py + dy][px + dx] = white

    for px in range(width):
        rgb = colour(px / (width - 1))
        for py in range(rows * scale + scale, height):
            pixels[py][px] = rgb

    write_png(args.out, pixels, width, height)
    name, x, y = peak[1]
    print(f"ir_map: {count:,} pins, worst drop {peak[0]:.2f} mV at {name} ({x:.2f}, {y:.2f}), "
          f"full red at {full:.2f} mV, {width} x {height} pixels to {args.out}")


if __name__ == "__main__":
    main()
