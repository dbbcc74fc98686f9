import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--empty", default="", help="regular expression of cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit's reader options carry the LEF and DEF layer map. Cells come in as empty shells named
    # after their LEF macros, and are filled from the kit's GDS below.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.macro_resolution_mode = 2
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    for gds in args.gds:
        layout.read(gds)

    # Every cell that the design places must have a layout, except the listed ones.
    missing = []
    pattern = args.empty
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (pattern and re.fullmatch(pattern, cell.name)):
            missing.append(cell.name)
    if missing:
        print(f"stream_gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")
        return 1

    # Only the design's own tree is written, so cells of the kit's files that the design does not
    # use are left out.
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.clear_cells()
    options.add_cell(top.cell_index())
    layout.write(args.out, options)
    print(f"stream_gds: {top.name} with {len(list(top.called_cells()))} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
