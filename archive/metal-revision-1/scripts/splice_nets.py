#!/usr/bin/env python3
"""Copy the routed entries of some nets from one DEF's NETS section into another DEF.

The metal revision routes its changed nets in a session where every other net is held as special
wiring. The revision's DEF is the edited parent, with these nets' entries taken from that session.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    return start, end


def entries(lines, start, end):
    """Each net's name with the first and last line of its entry."""
    found = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            raise SystemExit(f"unparsed line {index + 1} in the NETS section: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SystemExit(f"net {match.group(1)} has no end")
        found[match.group(1)] = (first, index)
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF that keeps every other net")
    parser.add_argument("--routed", required=True, help="DEF with the routed nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    base_start, base_end = nets_section(base)
    routed_start, routed_end = nets_section(routed)
    base_entries = entries(base, base_start, base_end)
    routed_entries = entries(routed, routed_start, routed_end)

    replace = {}
    for name in names:
        if name not in base_entries or name not in routed_entries:
            raise SystemExit(f"net {name} is missing from a DEF")
        first, last = routed_entries[name]
        text = routed[first:last + 1]
        if not any("ROUTED" in line for line in text):
            raise SystemExit(f"net {name} has no wiring in {args.routed}")
        replace[base_entries[name][0]] = (base_entries[name][1], text)

    out = []
    index = 0
    while index < len(base):
        if index in replace:
            last, text = replace[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice_nets: {len(replace)} nets routed into {args.out}")


if __name__ == "__main__":
    sys.exit(main())
