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


def block_placements(def_file, names, dbu):
    # Lower-left corners of the named macros in the DEF's COMPONENTS, in database units
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = {}
    pattern = r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for macro, x, y in re.findall(pattern, text):
        if macro in names:
            spot = (round(int(x) / units / dbu), round(int(y) / units / dbu))
            placed.setdefault(macro, []).append(spot)
    return placed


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

    # The DEF reader places a mirrored partition by its empty FOREIGN cell, one height too low, so each
    # block instance is moved until its outline starts where the DEF places it
    placed = block_placements(args.def_file, [Path(gds).stem for gds in args.block], layout.dbu)
    for inst in list(top.each_inst()):
        name = inst.cell.name
        if name not in placed:
            continue
        box = inst.bbox()
        candidates = [spot for spot in placed[name] if spot[0] == box.left]
        if not candidates:
            sys.exit(f"merge: a {name} instance at {box.left * layout.dbu} um has no place in the DEF")
        target = min(candidates, key=lambda spot: abs(spot[1] - box.bottom))
        if target[1] != box.bottom:
            inst.transform(db.Trans(0, target[1] - box.bottom))
            print(f"merge: moved {name} at x {box.left * layout.dbu} um to y {target[1] * layout.dbu} um")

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
