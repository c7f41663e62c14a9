#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    # flow settings are lines of the form: set group(key) value
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+\(\w+\))\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_setup(path):
    setup = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set setup\((\w+)\) \{(.*)\}$", line)
        if match:
            setup[match.group(1)] = match.group(2).split()
    return setup


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"unit": unit, "die": die, "components": [], "pins": [], "soft": [], "rows": []}

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        design["components"].append((name, master, float(x) / unit, float(y) / unit, orient))

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for block in pins.split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if "USE POWER" in block or "USE GROUND" in block or not place:
            continue
        design["pins"].append((name, layer.group(1), float(place.group(1)) / unit, float(place.group(2)) / unit))

    for match in re.finditer(r"- PLACEMENT \+ SOFT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
        design["soft"].append([float(v) / unit for v in match.groups()])

    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M):
        x, y, count, step = match.groups()
        design["rows"].append((float(x) / unit, float(y) / unit, float(x) / unit + int(count) * float(step) / unit))
    return design


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            _, name, length = line.split()
            chains[name] = int(length)
    return chains


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, ok, message):
        print(("pass: " if ok else "FAIL: ") + message)
        if not ok:
            self.failures += 1


def check_partition(design, settings, sizes, chains, check):
    x0, y0, x1, y1 = design["die"]
    row_height = 0.27
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization: standard cells, taps and macros over the core
    used = 0.0
    for _, master, _, _, _ in design["components"]:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            check.expect(False, f"no size for {master}")
            continue
        used += sizes[master][0] * sizes[master][1]
    target = float(settings["floorplan(utilization)"])
    utilization = 100.0 * used / core_area
    check.expect(abs(utilization - target) <= 4.0, f"utilization {utilization:.1f}% within 4 points of {target:.0f}%")

    # SRAMs: four, pins facing the middle
    srams = [c for c in design["components"] if c[1] == "fakeram_256x64"]
    check.expect(len(srams) == 4, f"{len(srams)} SRAMs placed, 4 expected")
    middle = (x0 + x1) / 2
    width, height = sizes.get("fakeram_256x64", (0.0, 0.0))
    halo = float(settings["sram(halo_pin_side)"])
    band = float(settings["sram(soft_band)"])
    for name, _, x, y, orient in srams:
        west = x + width / 2 < middle
        expected = "MY" if west else "R0"
        check.expect(ORIENT.get(orient) == expected, f"{name} is {ORIENT.get(orient, orient)}, {expected} expected")
        pin_edge = x + width if west else x

        # Hard halo: no row reaches nearer the pin edge than the halo
        near = [r for r in design["rows"] if y - 0.01 < r[1] < y + height and
                (r[0] < pin_edge + halo - 0.01 if west else r[2] > pin_edge - halo + 0.01) and
                (r[2] > pin_edge if west else r[0] < pin_edge)]
        check.expect(not near, f"{name} keeps rows {halo} um from its pin edge ({len(near)} rows too near)")

        # Soft band beside the halo, over the SRAM's height
        low = pin_edge + halo if west else pin_edge - halo - band
        found = [s for s in design["soft"] if abs(s[0] - low) < 0.06 and abs((s[2] - s[0]) - band) < 0.06
                 and s[1] <= y + 0.01 and s[3] >= y + height - 0.01]
        check.expect(bool(found), f"{name} has a {band} um soft band beside its pin keep-out")

    # Pins: all on the south edge, on the pin layers
    layers = set(settings["floorplan(pin_layers)"].split())
    off_edge = [p for p in design["pins"] if abs(p[3] - y0) > 0.1]
    wrong_layer = [p for p in design["pins"] if p[1] not in layers]
    check.expect(len(design["pins"]) > 0 and not off_edge, f"all {len(design['pins'])} signal pins on the south edge "
                 f"({len(off_edge)} elsewhere)")
    check.expect(not wrong_layer, f"signal pins on {sorted(layers)} only ({len(wrong_layer)} on other layers)")

    # Routing layers: signals and clocks stay at or below M5
    for key in ("layers(signal)", "layers(clock)"):
        top = settings[key].split("-")[-1]
        check.expect(top == "M5", f"{key} ends at {top}, M5 expected")

    check_chains(design, settings, chains, check)


def check_chains(design, settings, chains, check, separate=()):
    # Chains of another clock domain are counted apart and not balanced against the core's
    count = int(settings["scan(chains)"])
    core = {name: length for name, length in chains.items() if name not in separate}
    for name in separate:
        check.expect(chains.get(name, 0) > 0, f"chain {name} present")
    check.expect(len(core) == count, f"{len(core)} scan chains, {count} expected")
    if core:
        longest = max(core.values())
        shortest = min(core.values())
        spread = (longest - shortest) / longest if longest else 1.0
        check.expect(spread <= 0.10, f"chain lengths {shortest} to {longest}, spread {100 * spread:.1f}% of 10% allowed")
    flops = sum(1 for c in design["components"] if c[1].startswith("SDFH"))
    check.expect(flops == sum(chains.values()), f"{sum(chains.values())} flip-flops in chains, {flops} scan flip-flops placed")


def check_top(design, settings, sizes, chains, check):
    x0, y0, x1, y1 = design["die"]
    banks = sorted((c for c in design["components"] if c[1] == "mme_bank"), key=lambda c: c[0])
    check.expect(len(banks) == 8, f"{len(banks)} partitions placed, 8 expected")
    width, height = sizes.get("mme_bank", (0.0, 0.0))
    middle = (y0 + y1) / 2
    for name, _, x, y, orient in banks:
        north = y + height / 2 > middle
        expected = "R0" if north else "MX"
        check.expect(ORIENT.get(orient) == expected, f"{name} is {ORIENT.get(orient, orient)}, {expected} expected")

    # Plain channels between neighbouring partitions of one row
    limit = float(settings["floorplan(channel_limit)"])
    for row in (True, False):
        members = sorted((b for b in banks if (b[3] + height / 2 > middle) == row), key=lambda b: b[2])
        for left, right in zip(members, members[1:]):
            gap = right[2] - (left[2] + width)
            check.expect(0 <= gap <= limit, f"channel {left[0]} to {right[0]} is {gap:.2f} um, at most {limit}")

    head = float(settings["floorplan(head_width)"])
    west = [p for p in design["pins"] if abs(p[2] - x0) < 0.1]
    south = [p for p in design["pins"] if abs(p[3] - y0) < 0.1 and p[2] <= x0 + head]
    request = [p for p in design["pins"] if p[0].startswith(("req", "ret"))]
    check.expect(all(p in west for p in request), "request and return pins on the west edge")
    ring = [p for p in design["pins"] if p[0].startswith(("ring_", "cfg_", "scan_", "test_mode"))]
    check.expect(all(p in south for p in ring), "ring, configuration and test pins on the south edge of the head")
    order = [int(re.match(r"re[qt](\d)", p[0]).group(1)) for p in sorted(request, key=lambda p: -p[3])]
    check.expect(order == sorted(order), "clusters in order from the north end")
    for key in ("layers(signal)", "layers(clock)"):
        top = settings[key].split("-")[-1]
        check.expect(top == "M7", f"{key} ends at {top}, M7 expected")
    check_chains(design, settings, chains, check, separate=("cfg_scan_in",))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=["mme_bank", "mme"])
    parser.add_argument("--stage", required=True, help="stage folder with place.def and chains.txt")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--cells", required=True, help="cells.tcl of the set-up")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the partition's abstract")
    args = parser.parse_args()

    stage = Path(args.stage)
    for needed in (stage / "place.def", stage / "chains.txt", Path(args.config), Path(args.cells)):
        if not needed.exists():
            print(f"FAIL: {needed} is missing")
            return 1

    setup = read_setup(args.cells)
    sizes = read_sizes(setup["cell_lef"] + setup["macro_lef"] + args.lef)
    settings = read_settings(args.config)
    design = read_def(stage / "place.def")
    chains = read_chains(stage / "chains.txt")
    check = Check()
    if args.level == "mme_bank":
        check_partition(design, settings, sizes, chains, check)
    else:
        check_top(design, settings, sizes, chains, check)
    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
