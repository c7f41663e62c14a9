#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def read_setup(path):
    # cells.tcl holds one "set setup(KEY) {VALUE}" a line
    setup = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set setup\((\w+)\) \{(.*)\}$", line)
        if match:
            setup[match.group(1)] = match.group(2).split()
    return setup


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True, help="cells.tcl of the set-up")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened partition")
    args = parser.parse_args()

    setup = read_setup(args.cells)
    platform = Path(setup["platform"][0])

    # The technology file gives the layer map; its LEF paths would count from the DEF's folder,
    # so the LEFs are named here in full
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = setup["tech_lef"] + setup["cell_lef"] + setup["macro_lef"] + args.lef
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # Cells from LEF keep only their abstract: clear them, except vias, and take the drawn layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in setup["gds"] + args.block:
        layout.read(gds)

    # A cell that no GDS drew stays an empty black box; report it
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.cell_index() != top.cell_index())
    for name in empty:
        print(f"merge: no layout for {name}")

    # Only the design's own top cell stays at the top
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            print(f"merge: dropping unused top cell {cell.name}")
            cell.delete()

    layout.write(args.out)
    print(f"merge: wrote {args.out}")


if __name__ == "__main__":
    main()
