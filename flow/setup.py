#!/usr/bin/env python3

import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"RVT": "R", "LVT": "L"}
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACROS = ["fakeram_256x64"]

# Any cell or file name of the barred flavours
BARRED = re.compile(r"(_SLVT_|_SL_|_ASAP7_75t_SL\b|_SRAM_|_ASAP7_75t_SRAM\b)")

# SYNTHESIS BARS
# Plain rising-edge flip-flops with a scan twin (SDFH), instantiated clock gates only.
SYNTH_BARRED = [
    "DFFHQx4",      # no scan twin
    "DFFLQNx*", "DFFLQx4", "SDFL*",
    "SDFH*",        # scan flip-flops are swapped in after the floorplan
    "DHLx*", "DLLx*",
    "ICG*",         # but the clock gate that the RTL instantiates
    "HB*",          # hold-delay cells are for hold repair
    "TAPCELL*", "FILLER*", "DECAP*",
]

# LAYOUT BARS
LAYOUT_BARRED = [
    "DFFHQx4",
    "DFFLQNx*", "DFFLQx4", "SDFL*",
    "DHLx*", "DLLx*",
    "TAPCELL*", "FILLER*", "DECAP*",
]

FILL = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text, re.M)


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


def pick_liberty(folder, group, flavour, corner):
    files = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
    if not files:
        sys.exit(f"setup: no {group} {flavour} {corner} Liberty in {folder}")

    # Several dated releases of one library are accepted only when they define the same cells
    first = liberty_cells(files[0])
    for other in files[1:]:
        if liberty_cells(other) != first:
            sys.exit(f"setup: {files[0].name} and {other.name} differ; choose one")
    return files[0], first


def pattern_regex(patterns, tag):
    return [re.compile("^" + re.escape(p).replace(r"\*", ".*") + f"_ASAP7_75t_{tag}$") for p in patterns]


def expand(cells, patterns, tag):
    regexes = pattern_regex(patterns, tag)
    return [cell for cell in cells if any(r.match(cell) for r in regexes)]


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def tcl_list(items):
    return "{" + " ".join(str(i) for i in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/setup")
    args = parser.parse_args()

    platform = Path(args.platform).resolve()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lib_folder = platform / "lib" / "NLDM"

    # LIBERTY BY CORNER
    liberty = {corner: [] for corner in CORNERS}
    cells = {flavour: set() for flavour in FLAVOURS}
    for flavour in FLAVOURS:
        for corner in CORNERS:
            for group in GROUPS:
                path, names = pick_liberty(lib_folder, group, flavour, corner)
                liberty[corner].append(str(path))
                cells[flavour].update(names)

    macro_lib = []
    macro_lef = []
    for macro in MACROS:
        macro_lib.append(str(lib_folder / f"{macro}.lib"))
        macro_lef.append(str(platform / "lef" / f"{macro}.lef"))

    # LEF AND GDS
    tech_lef = str(platform / "lef" / "asap7_tech_1x_201209.lef")
    cell_lef = []
    gds = []
    for flavour, tag in FLAVOURS.items():
        lef = platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        cell_lef.append(str(lef))
        gds.append(str(platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds"))

        # Physical-only cells come from the LEF
        cells[flavour].update(lef_macros(lef))

    # SIMULATION MODELS
    # The kit ships RVT models only; the LVT models are the same text under the LVT names.
    model_folder = platform / "verilog" / "stdcell"
    models = []
    lvt_models = out / "models"
    lvt_models.mkdir(exist_ok=True)
    for source in sorted(model_folder.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        models.append(str(source))
        text = source.read_text()
        lvt_text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text)
        target = lvt_models / source.name.replace("_RVT_", "_LVT_")
        write_if_changed(target, lvt_text)
        models.append(str(target.resolve()))

    # CELL LISTS
    for flavour in FLAVOURS:
        cells[flavour] = sorted(cells[flavour])
    rvt = cells["RVT"]
    lvt = cells["LVT"]
    all_cells = rvt + lvt
    xp_cells = [cell for cell in all_cells if re.search(r"x[0-9]*p[0-9]+", cell.split("_ASAP7")[0])]
    hold_cells = [cell for cell in all_cells if cell.startswith("HB")]
    clock_gate = "ICGx1_ASAP7_75t_R"
    synth_dont_use = sorted(cell for cell in expand(rvt, SYNTH_BARRED, "R") + expand(lvt, SYNTH_BARRED, "L")
                            if cell != clock_gate)
    layout_dont_use = sorted(expand(rvt, LAYOUT_BARRED, "R") + expand(lvt, LAYOUT_BARRED, "L"))
    fill_cells = [f"{name}_ASAP7_75t_{tag}" for tag in FLAVOURS.values() for name in FILL]
    scan_cells = [cell for cell in all_cells if cell.startswith("SDFH")]

    setup = {
        "platform": str(platform),
        "cells_rvt": rvt,
        "cells_lvt": lvt,
        "lib_ss": liberty["SS"],
        "lib_tt": liberty["TT"],
        "lib_ff": liberty["FF"],
        "macro_lib": macro_lib,
        "macro_lef": macro_lef,
        "tech_lef": tech_lef,
        "cell_lef": cell_lef,
        "gds": gds,
        "models": models,
        "macro_models": [str(platform / "verilog" / f"{macro}.v") for macro in MACROS],
        "dont_use_synth": synth_dont_use,
        "dont_use_layout": layout_dont_use,
        "hold_cells": hold_cells,
        "xp_cells": xp_cells,
        "scan_cells": scan_cells,
        "fill_cells": fill_cells,
        "tap_cell": "TAPCELL_ASAP7_75t_R",
        "tie_high": ["TIEHIx1_ASAP7_75t_R", "H"],
        "tie_low": ["TIELOx1_ASAP7_75t_R", "L"],
        "clock_gate": clock_gate,
        "port_driver": "BUFx4_ASAP7_75t_R",
    }

    # NO SLVT OR SRAM FLAVOUR ANYWHERE
    offending = []
    for key, value in setup.items():
        for item in value if isinstance(value, list) else [value]:
            if BARRED.search(Path(str(item)).name):
                offending.append(f"{key}: {item}")
    for path in setup["lib_ss"] + setup["lib_tt"] + setup["lib_ff"]:
        if not Path(path).exists():
            offending.append(f"missing: {path}")
    if offending:
        sys.exit("setup: barred or missing entries\n  " + "\n  ".join(offending))

    # WRITTEN FORMS
    write_if_changed(out / "setup.json", json.dumps(setup, indent=1) + "\n")
    for key in ["cells_rvt", "cells_lvt", "dont_use_synth", "dont_use_layout", "hold_cells", "xp_cells",
                "fill_cells"]:
        write_if_changed(out / f"{key}.txt", "\n".join(setup[key]) + "\n")

    make_lines = []
    tcl_lines = []
    for key, value in setup.items():
        words = value if isinstance(value, list) else [value]
        make_lines.append(f"SETUP_{key.upper()} := {' '.join(words)}")
        tcl_lines.append(f"set setup({key}) {tcl_list(words)}")
    write_if_changed(out / "cells.mk", "\n".join(make_lines) + "\n")
    write_if_changed(out / "cells.tcl", "\n".join(tcl_lines) + "\n")

    print(f"setup: {len(rvt)} RVT and {len(lvt)} LVT cells, {len(xp_cells)} xp sizes, "
          f"{len(hold_cells)} hold cells, {len(synth_dont_use)} barred at synthesis, "
          f"{len(layout_dont_use)} in layout, into {out}")


if __name__ == "__main__":
    main()
