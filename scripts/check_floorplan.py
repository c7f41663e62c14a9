#!/usr/bin/env python3
import argparse
import contextlib
import csv
import fnmatch
import io
import re
import sys
import tempfile
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
EPSILON = 1e-4  # um, below the DEF grid
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = {"mme_bank": "spares_bank_*.txt", "mme": "spares_top_*.txt"}


class Unreadable(Exception):
    pass


def read_settings(path):
    # flow settings are of the form: set group(key) value, where a braced value may run over several lines
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^[ \t]*set[ \t]+(\w+\(\w+\))[ \t]+(\S)", text, re.M):
        start = match.start(2)
        if text[start] != "{":
            settings[match.group(1)] = re.match(r"\S+", text[start:]).group(0)
            continue
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        if depth:
            raise Unreadable(f"{path}: no closing brace for {match.group(1)}")
        settings[match.group(1)] = text[start + 1:end]
    return settings


def tcl_words(value):
    # one level of braces, as in a list of boxes
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|([^\s{}]+)", value)]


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


def read_pins(lef_files, masters):
    # signal and supply pins of the given masters as {master: {pin: [direction, use]}}
    pins = {}
    for lef in lef_files:
        master = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1] if words[1] in masters else None
                if master:
                    pins[master] = {}
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
                pins[master][pin] = ["", "SIGNAL"]
            elif words[:1] in (["DIRECTION"], ["USE"]) and master and pin:
                pins[master][pin][words[0] == "USE"] = words[1]
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    return pins


def section(text, name, path):
    # entries of a DEF section; a missing section or a count that differs from its header stops the check
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    head, *entries = ("\n" + match.group(2)).split("\n    - ")
    if head.strip() or len(entries) != int(match.group(1)):
        raise Unreadable(f"{path}: {name} holds {len(entries)} entries, {match.group(1)} declared")
    return entries


def read_def(path):
    text = Path(path).read_text()
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not unit or not die:
        raise Unreadable(f"{path} has no units or die area")
    unit = float(unit.group(1))
    die = [float(v) / unit for v in die.groups()]
    design = {"unit": unit, "die": die, "components": [], "pins": [], "soft": [], "rows": [], "blockages": [],
              "nets": {}}

    for entry in section(text, "COMPONENTS", path):
        match = re.fullmatch(r"(\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;\s*",
                             entry)
        if not match:
            raise Unreadable(f"{path}: cannot read component {entry.strip()}")
        name, master, status, x, y, orient = match.groups()
        design["components"].append((name, master, float(x) / unit, float(y) / unit, orient, status))

    for block in section(text, "PINS", path):
        name = block.split()[0]
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if "USE POWER" in block or "USE GROUND" in block or not place:
            continue
        design["pins"].append((name, layer.group(1), float(place.group(1)) / unit, float(place.group(2)) / unit))

    # Nets by their pins, without routing
    for entry in section(text, "NETS", path):
        match = re.match(r"(\S+)((?:\s+\( \S+ \S+ \))*)\s+[+;]", entry)
        if not match:
            raise Unreadable(f"{path}: cannot read net {entry.splitlines()[0]}")
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))

    # The top has no blockages
    if re.search(r"^BLOCKAGES ", text, re.M):
        for entry in section(text, "BLOCKAGES", path):
            match = re.fullmatch(r"(\w+) (.*?)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;\s*", entry)
            if not match:
                raise Unreadable(f"{path}: cannot read blockage {entry.strip()}")
            box = [float(v) / unit for v in match.groups()[2:]]
            if match.group(1) == "PLACEMENT":
                design["blockages"].append(box)
                if "+ SOFT" in match.group(2):
                    design["soft"].append(box)

    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M):
        x, y, count, step = match.groups()
        design["rows"].append((float(x) / unit, float(y) / unit, float(x) / unit + int(count) * float(step) / unit))
    return design


def read_chains(path):
    # chain name, its length, then one flip-flop a line
    chains = {}
    lengths = {}
    for line in Path(path).read_text().splitlines():
        header = re.fullmatch(r"chain (\S+) (\d+)", line)
        member = re.fullmatch(r"  (\S+)", line)
        if header:
            name = header.group(1)
            chains[name] = []
            lengths[name] = int(header.group(2))
        elif member and chains:
            chains[name].append(member.group(1))
        elif line.strip():
            raise Unreadable(f"{path}: cannot read '{line}'")
    for name, members in chains.items():
        if len(members) != lengths[name]:
            raise Unreadable(f"{path}: chain {name} lists {len(members)} flip-flops, {lengths[name]} declared")
    return chains


def read_table(path, columns):
    # rows of a committed CSV table with exactly these columns, none empty
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != columns:
            raise Unreadable(f"{path}: header {header}, {columns} expected")
        rows = [row for row in reader if row]
    bad = [row for row in rows if len(row) != len(columns) or not all(field.strip() for field in row)]
    if bad or not rows:
        raise Unreadable(f"{path}: {len(rows)} rows" + listed("unreadable", [",".join(row) for row in bad]))
    return rows


def read_patch(patch_path, spares_path):
    # The patch as {(instance, pin): net} with DEF escapes removed, and the spares table as {spare: role}
    patch = {}
    for instance, pin, net in read_table(patch_path, ["instance", "pin", "net"]):
        if (instance, pin) in patch:
            raise Unreadable(f"{patch_path}: {instance} {pin} given twice")
        patch[instance, pin] = net
    roles = {}
    for spare, role in read_table(spares_path, ["spare", "role"]):
        if spare in roles:
            raise Unreadable(f"{spares_path}: {spare} given twice")
        roles[spare] = role
    return {"pins": patch, "roles": roles}


def plain(name):
    return name.replace("\\", "")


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
    for _, master, *_ in design["components"]:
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
    for name, _, x, y, orient, _ in srams:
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


def check_sram_clocks(design, settings, sizes, gate_master, check, final):
    # Each SRAM's clock comes from a gate of its own, and after the tree from a clock buffer of its own
    # beside the macro's pin edge, which that gate alone feeds from beside the buffer
    cells = {name: (master, x, y) for name, master, x, y, *_ in design["components"]}
    net_of = {pin: net for net, pins in design["nets"].items() for pin in pins}

    def sole_driver(name, pin, master, output):
        others = [other for other in design["nets"].get(net_of.get((name, pin)), []) if other != (name, pin)]
        if len(others) == 1 and others[0][1] == output and cells.get(others[0][0], ("",))[0] == master:
            return others[0][0]
        return None

    buffer_master = settings["cts(sram_clock_buffer)"]
    reach = float(settings["cts(sram_buffer_offset)"]) + float(settings["cts(sram_gate_offset)"]) + 2.0
    width, height = sizes.get("fakeram_256x64", (0.0, 0.0))
    for name, (master, x, y) in cells.items():
        if master != "fakeram_256x64":
            continue
        if not final:
            gate = sole_driver(name, "clk", gate_master, "GCLK")
            check.expect(gate is not None, f"{name} has a clock gate of its own ({gate_master})")
            continue
        buffer = sole_driver(name, "clk", buffer_master, "Y")
        check.expect(buffer is not None, f"{name} has a clock buffer of its own ({buffer_master})")
        gate = buffer and sole_driver(buffer, "A", gate_master, "GCLK")
        check.expect(gate is not None, f"the clock buffer of {name} has a clock gate of its own ({gate_master})")
        if not gate:
            continue
        for cell in (buffer, gate):
            cell_x, cell_y = cells[cell][1:]
            edge = min(abs(cell_x - x), abs(cell_x - x - width))
            near = edge <= reach and y - reach <= cell_y <= y + height + reach
            check.expect(near, f"{cell} is within {reach:.1f} um of the pin edge of {name}")


def check_chains(design, settings, chains, check, separate=(), stitched=()):
    # Chains of another clock domain are counted apart and not balanced against the core's
    count = int(settings["scan(chains)"])
    core = {name: len(members) for name, members in chains.items() if name not in separate}
    for name in separate:
        check.expect(len(chains.get(name, [])) > 0, f"chain {name} present")
    check.expect(len(core) == count, f"{len(core)} scan chains, {count} expected")
    if core:
        longest = max(core.values())
        shortest = min(core.values())
        spread = (longest - shortest) / longest if longest else 1.0
        check.expect(spread <= 0.10, f"chain lengths {shortest} to {longest}, spread {100 * spread:.1f}% of 10% allowed")

    # The spare scan flip-flops are in no chain, unless the patch stitches them in
    prefix = settings["spares(prefix)"]
    flops = sum(1 for c in design["components"] if c[1].startswith("SDFH") and not c[0].startswith(prefix))
    total = sum(len(members) for members in chains.values())
    added = f" and {len(stitched)} stitched by the patch" if stitched else ""
    check.expect(flops + len(stitched) == total,
                 f"{total} flip-flops in chains, {flops} scan flip-flops placed besides the spares{added}")


def check_top(design, settings, sizes, chains, check):
    x0, y0, x1, y1 = design["die"]
    banks = sorted((c for c in design["components"] if c[1] == "mme_bank"), key=lambda c: c[0])
    check.expect(len(banks) == 8, f"{len(banks)} partitions placed, 8 expected")
    width, height = sizes.get("mme_bank", (0.0, 0.0))
    middle = (y0 + y1) / 2
    for name, _, x, y, orient, _ in banks:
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


# SPARE CELLS

def cell_box(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def listed(label, names):
    if not names:
        return ""
    shown = ", ".join(sorted(names)[:3]) + (", ..." if len(names) > 3 else "")
    return f" ({len(names)} {label}: {shown})"


def check_spares(design, settings, library, chains, level, check, patch=None):
    prefix = settings["spares(prefix)"]
    tie = settings["spares(tie)"]
    reach = float(settings["spares(reach)"])
    margin = float(settings["spares(macro_margin)"])
    words = settings["spares(group)"].split()
    plan = {kind: (master, int(count)) for kind, master, count in zip(words[0::3], words[1::3], words[2::3])}
    if len(words) % 3 or tie not in plan:
        raise Unreadable(f"spares(group) is no table of kind, master and count with {tie} in it")
    sizes = library["sizes"]
    unknown = sorted({c[1] for c in design["components"] if c[1] not in sizes})
    if unknown:
        raise Unreadable("no LEF size" + listed("masters", unknown))

    # GROUPS
    spares = {c[0]: c for c in design["components"] if c[0].startswith(prefix)}
    kinds = {}
    for name in spares:
        match = re.fullmatch(rf"({re.escape(prefix)}g\d+)_(\w+)_(\d+)", name)
        if match:
            kinds[name] = (match.group(1), match.group(2))
    check.expect(len(kinds) == len(spares), "every spare named by group, kind and index"
                 + listed("not", [name for name in spares if name not in kinds]))
    groups = {}
    for name, (group, _) in kinds.items():
        groups.setdefault(group, []).append(name)

    expected = {f"{kind}_{k}": master for kind, (master, count) in plan.items() for k in range(count)}
    incomplete = []
    for group, names in sorted(groups.items()):
        found = {name[len(group) + 1:]: spares[name][1] for name in names}
        missing = [key for key in expected if key not in found]
        extra = [key for key in found if key not in expected]
        other = [key for key in expected if key in found and found[key] != expected[key]]
        if missing or extra or other:
            incomplete.append(f"{group}{listed('missing', missing)}{listed('extra', extra)}{listed('other master', other)}")
    check.expect(not incomplete, f"every group holds each kind of the plan with its count"
                 + (f" ({len(incomplete)} not: {'; '.join(incomplete[:3])})" if incomplete else ""))
    counts = ", ".join(f"{kind} {sum(1 for _, found in kinds.values() if found == kind)}" for kind in plan)
    check.expect(len(groups) > 0, f"{len(groups)} groups of spare cells in {level}, {len(spares)} cells: {counts}")

    boxes = {}
    for group, names in groups.items():
        cells = [cell_box(sizes, *spares[name][1:5]) for name in names]
        boxes[group] = tuple(f(box[k] for box in cells) for k, f in enumerate((min, min, max, max)))
    centres = {group: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for group, box in boxes.items()}

    # DISTANCE
    # At the top the plain channels hold no spares by plan, so the repair buffers that placement leaves
    # there are counted apart and not held to the reach
    channel = None
    if level == "mme":
        banks = [cell_box(sizes, *c[1:5]) for c in design["components"] if c[1] in library["partitions"]]
        middle = (design["die"][1] + design["die"][3]) / 2
        south = [box[3] for box in banks if box[3] < middle]
        north = [box[1] for box in banks if box[1] > middle]
        if not south or not north:
            raise Unreadable("no partitions in two rows for the spine")
        channel = (min(box[0] for box in banks), max(south), min(north))
    in_channels = []

    # Groups are binned by the reach, so a group in reach of a cell lies in its bin or a neighbouring one
    bins = {}
    for x, y in centres.values():
        bins.setdefault((int(x // reach), int(y // reach)), []).append((x, y))
    worst = (0.0, "")
    beyond = []
    cells = 0
    for name, master, x, y, orient, _ in design["components"]:
        if master not in library["cells"] or master in library["ignored"] or name.startswith(prefix):
            continue
        cells += 1
        box = cell_box(sizes, master, x, y, orient)
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if channel and cx > channel[0] and (cy < channel[1] or cy > channel[2]):
            in_channels.append(name)
            continue
        near = [abs(cx - gx) + abs(cy - gy) for i in (-1, 0, 1) for j in (-1, 0, 1)
                for gx, gy in bins.get((int(cx // reach) + i, int(cy // reach) + j), [])]
        distance = min(near, default=float("inf"))
        if distance > reach:
            distance = min((abs(cx - gx) + abs(cy - gy) for gx, gy in centres.values()), default=float("inf"))
            beyond.append(name)
        worst = max(worst, (distance, name))
    check.expect(cells > 0 and not beyond, f"{cells - len(in_channels)} standard cells within {reach:g} um of a group, "
                 f"worst {worst[0]:.2f} um ({worst[1]})" + listed("beyond", beyond))
    if channel:
        print(f"note: {len(in_channels)} cells in the plain channels, not held to the reach" + listed("cells", in_channels))

    # TIE-OFFS AND OPEN OUTPUTS
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst in spares:
                pin_net[inst, pin] = net
    missing = sorted({spares[name][1] for name in kinds} - set(library["pins"]))
    if missing:
        raise Unreadable("no LEF pins" + listed("masters", missing))
    tie_pins = [pin for pin, (direction, _) in library["pins"][plan[tie][0]].items() if direction == "OUTPUT"]
    unfed, driven, clocked = [], [], []
    clock_pins = 0

    # Pins that the patch names are held to it instead
    patched = set(patch["pins"]) if patch else set()
    for name, (group, kind) in sorted(kinds.items()):
        for pin, (direction, use) in library["pins"][spares[name][1]].items():
            net = pin_net.get((name, pin))
            if use in ("POWER", "GROUND") or (name, pin) in patched:
                continue
            if kind == tie and direction == "OUTPUT":
                if net not in (None, f"{name}_net"):
                    driven.append(f"{name}/{pin}")
            elif direction == "OUTPUT":
                if net and design["nets"][net] != [(name, pin)]:
                    driven.append(f"{name}/{pin}")
            else:
                fed = bool(net and re.fullmatch(rf"{re.escape(group)}_{tie}_\d+_net", net)
                           and any((net[:-4], tie_pin) in design["nets"][net] for tie_pin in tie_pins))
                if not fed:
                    unfed.append(f"{name}/{pin}")
                if use == "CLOCK":
                    clock_pins += 1
                    if not fed:
                        clocked.append(f"{name}/{pin} on {net or 'no net'}")

    # Tie nets carry the pins of their own group alone
    foreign = []
    for net, pins in design["nets"].items():
        match = re.fullmatch(rf"({re.escape(prefix)}g\d+)_{tie}_\d+_net", net)
        if match:
            foreign += [f"{inst}/{pin}" for inst, pin in pins if kinds.get(inst, ("",))[0] != match.group(1)]
    check.expect(not unfed and not foreign, f"every input of the other spares on a {tie} net of its own group"
                 + listed("not", unfed) + listed("other pins on tie nets", foreign))
    check.expect(not driven, "every spare output open" + listed("connected", driven))
    check.expect(not clocked, f"{clock_pins} spare clock pins on their group's tie nets, none in the clock tree"
                 + listed("not", clocked))

    # A spare in use that the patch does not name is a change outside the patch
    if patch:
        users = {pin.split("/")[0] for pin in unfed + driven}
        unnamed = sorted(name for name in users if name not in {instance for instance, _ in patched})
        check.expect(not unnamed, "every spare in use named by the patch" + listed("not named", unnamed))

    # CHAINS
    # A spare scan flip-flop whose scan input the patch connects must be in the chain list, and no other
    stitched = {instance for instance, pin in patched if instance in spares and pin == "SI"}
    chained = [member for members in chains.values() for member in members if member.startswith(prefix)]
    check.expect(not set(chained) - stitched, "no spare in the scan chains" + (" but those stitched by the patch"
                 if patch else "") + listed("found", set(chained) - stitched))
    if patch:
        check.expect(stitched <= set(chained), "every spare that the patch stitches in the chain list"
                     + listed("missing", stitched - set(chained)))

    # KEEP-OUTS
    keepouts = []
    for name, master, x, y, orient, _ in design["components"]:
        if master in library["macros"]:
            x0, y0, x1, y1 = cell_box(sizes, master, x, y, orient)
            keepouts.append((name, (x0 - margin, y0 - margin, x1 + margin, y1 + margin)))
    keepouts += [("a placement blockage", box) for box in design["blockages"]]
    spots = [[float(v) for v in spot.split()] for spot in tcl_words(settings["spares(hot_spots)"])]
    if any(len(spot) != 4 for spot in spots):
        raise Unreadable(f"spares(hot_spots) is no list of boxes: {settings['spares(hot_spots)']}")
    keepouts += [("a hot spot", spot) for spot in spots]
    inside = [f"{group} in {label}" for group, box in sorted(boxes.items()) for label, keepout in keepouts
              if overlaps(box, keepout)]
    macros = len(keepouts) - len(design["blockages"]) - len(spots)
    check.expect(not inside, f"no group over {macros} macros with their {margin:g} um margin, "
                 f"{len(design['blockages'])} placement blockages or {len(spots)} hot spots" + listed("found", inside))

    # The top keeps spares to the west head and the spine, out of the channels and partitions
    if level == "mme":
        banks = [cell_box(sizes, *c[1:5]) for c in design["components"] if c[1] in library["partitions"]]
        middle = (design["die"][1] + design["die"][3]) / 2
        south = [box[3] for box in banks if box[3] < middle]
        north = [box[1] for box in banks if box[1] > middle]
        if not south or not north:
            raise Unreadable("no partitions in two rows for the spine")
        head = min(box[0] for box in banks) - margin
        spine = (max(south) + margin, min(north) - margin)
        elsewhere = [group for group, box in sorted(boxes.items()) if box[2] > head + EPSILON
                     and (box[1] < spine[0] - EPSILON or box[3] > spine[1] + EPSILON)]
        check.expect(not elsewhere, f"every group in the west head (x up to {head:.2f} um) or the spine (y {spine[0]:.2f} "
                     f"to {spine[1]:.2f} um), none in a channel or over a partition" + listed("elsewhere", elsewhere))

    loose = [name for name, c in spares.items() if c[5] != "FIXED"]
    check.expect(not loose, "every spare FIXED" + listed("not", loose))


def check_share(design, settings, library, final, check):
    # Spare area over the area of the other standard cells, taps, fill and decap left out, as the
    # specification states the share. Clock and hold buffers come after placement and the share only falls
    # then, so a placed database is held to the lower bound alone.
    prefix = settings["spares(prefix)"]
    low = float(settings["spares(share_min)"])
    high = float(settings["spares(share_max)"])
    sizes = library["sizes"]
    spare = other = 0.0
    for name, master, *_ in design["components"]:
        if master not in library["cells"] or master in library["ignored"]:
            continue
        if name.startswith(prefix):
            spare += sizes[master][0] * sizes[master][1]
        else:
            other += sizes[master][0] * sizes[master][1]
    share = 100.0 * spare / other if other else float("inf")
    figures = f"spare share {share:.2f}% ({spare:.1f} um2 of spares, {other:.1f} um2 of other standard cells)"
    if final:
        check.expect(low <= share <= high, f"{figures}, {low:g} to {high:g}% allowed")
        return
    check.expect(share >= low, f"{figures}, at least {low:g}% allowed at placement")
    if share > high:
        print(f"note: the placed share is over {high:g}%, a bound held on the final database only")


def check_final(placed, final, prefix, check):
    before = {c[0]: c[2:5] for c in placed["components"] if c[0].startswith(prefix)}
    after = {c[0]: c[2:5] for c in final["components"] if c[0].startswith(prefix)}
    moved = [name for name in before if after.get(name) != before[name]]
    new = [name for name in after if name not in before]
    check.expect(before and not moved and not new, f"{len(before)} spares of place.def at the same place and "
                 "orientation in the final DEF" + listed("moved or gone", moved) + listed("new", new))


def check_patch(placed, final, settings, library, patch, check):
    prefix = settings["spares(prefix)"]
    components = {plain(c[0]): c for c in final["components"]}
    before = {plain(c[0]): c for c in placed["components"]}
    homes = {}
    for net, pins in final["nets"].items():
        for inst, pin in pins:
            homes.setdefault((plain(inst), pin), []).append(plain(net))

    # USED SPARES
    used = sorted({instance for instance, _ in patch["pins"] if instance.startswith(prefix)})
    unplaced = [name for name in used if name not in components]
    check.expect(not unplaced, f"{len(used)} spares of the patch placed" + listed("not", unplaced))
    for name in used:
        if name in unplaced:
            continue
        match = re.fullmatch(rf"({re.escape(prefix)}g\d+)_(\w+)_\d+", name)
        group, kind = match.groups() if match else ("no group", "no kind")
        master = components[name][1]
        pins = library["pins"].get(master, {})
        nets = ", ".join(f"{pin} {'/'.join(homes.get((name, pin), ['open']))}" for pin, (_, use) in pins.items()
                         if use not in ("POWER", "GROUND"))
        print(f"used: {name} {kind} of {group} ({master}): {nets}; {patch['roles'].get(name, 'no role')}")

    # Both tables name the same spares
    roles = set(patch["roles"])
    check.expect(set(used) == roles, f"{len(used)} spares of the patch, each listed in the spares table and the reverse"
                 + listed("not in the spares table", set(used) - roles)
                 + listed("in the spares table only", roles - set(used)))

    # PINS ON THEIR NETS
    # Every pin the patch names sits on its net and no other; a pin that left its old net is on one net only
    wrong = []
    for (instance, pin), net in sorted(patch["pins"].items()):
        found = homes.get((instance, pin), [])
        if found != [net]:
            wrong.append(f"{instance}/{pin} on {' and '.join(found) or 'no net'}, {net} expected")
    check.expect(not wrong, f"{len(patch['pins'])} pins of the patch on their nets" + listed("not", wrong))

    # New nets hold the patch's pins alone
    new = sorted({net for net in patch["pins"].values() if net.startswith("eco_")})
    old = sorted(net for net in new if net in {plain(name) for name in placed["nets"]})
    check.expect(not old, f"{len(new)} new nets of the patch absent from the placed DEF" + listed("present", old))
    nets = {plain(name): {(plain(inst), pin) for inst, pin in pins} for name, pins in final["nets"].items()}
    other = []
    for net in new:
        expected = {key for key, value in patch["pins"].items() if value == net}
        extra = nets.get(net, set()) - expected
        other += [f"{net} {inst}/{pin}" for inst, pin in sorted(extra)]
    check.expect(not other, f"{len(new)} new nets hold the pins of the patch alone" + listed("other pins", other))
    stray = sorted(net for net in nets if net.startswith("eco_") and net not in new)
    check.expect(not stray, "no new net outside the patch" + listed("found", stray))

    # Used spares stay FIXED where they were placed
    moved = [name for name in used if name in components and (name not in before or components[name][5] != "FIXED"
             or components[name][2:5] != before[name][2:5])]
    check.expect(not moved, f"{len(used)} spares of the patch FIXED at their placed place and orientation"
                 + listed("moved or not FIXED", moved))


def run(args, stage, final, overrides, chain_list=None, tables=None, placed_final=False):
    check = Check()
    chain_list = chain_list or stage / "chains.txt"
    needed = [stage / "place.def", chain_list, Path(args.config), Path(args.cells)]
    needed += [final / f"{args.level}.def"] if final else []
    needed += tables or []
    for path in needed:
        if not path.exists():
            print(f"FAIL: {path} is missing")
            return 1
    try:
        setup = read_setup(args.cells)
        cells = read_sizes(setup["cell_lef"])
        macros = read_sizes(setup["macro_lef"] + args.lef)
        settings = {**read_settings(args.config), **overrides}
        placed = read_def(stage / "place.def")
        chains = read_chains(chain_list)
        patch = read_patch(*tables) if tables else None
        spare_masters = set(settings["spares(group)"].split())
        library = {"sizes": {**cells, **macros}, "cells": set(cells), "macros": set(macros),
                   "partitions": set(read_sizes(args.lef)), "pins": read_pins(setup["cell_lef"], spare_masters),
                   "ignored": set(setup["fill_cells"] + setup["tap_cell"])}
        if final is None:
            if args.level == "mme_bank":
                check_partition(placed, settings, library["sizes"], chains, check)
                check_sram_clocks(placed, settings, library["sizes"], setup["clock_gate"][0], check, False)
            else:
                check_top(placed, settings, library["sizes"], chains, check)
            check_spares(placed, settings, library, chains, args.level, check)
            check_share(placed, settings, library, False, check)
        else:
            design = read_def(final / f"{args.level}.def")
            prefix = settings["spares(prefix)"]
            stitched = {name for name, pin in patch["pins"] if name.startswith(prefix) and pin == "SI"} if patch else ()
            check_chains(design, settings, chains, check, separate=("cfg_scan_in",) if args.level == "mme" else (),
                         stitched=stitched)
            check_spares(design, settings, library, chains, args.level, check, patch)
            check_share(design, settings, library, not placed_final, check)
            check_final(placed, design, prefix, check)
            if args.level == "mme_bank":
                check_sram_clocks(design, settings, library["sizes"], setup["clock_gate"][0], check,
                                  not placed_final)
            if patch:
                check_patch(placed, design, settings, library, patch, check)
    except Unreadable as error:
        check.expect(False, str(error))
    except KeyError as error:
        check.expect(False, f"no {error} in the settings or set-up")
    except ValueError as error:
        check.expect(False, f"cannot read a value: {error}")
    except OSError as error:
        check.expect(False, str(error))
    print(f"{check.failures} failed")
    return check.failures


# BAD INPUTS
# Each case edits copies of place.def and chains.txt, or a final DEF copied from place.def, and names text
# that its failures must show. With the patch, the cases (spares_eco_*.txt) edit copies of the final DEF, its
# chain list and the spares table instead.

def edit_def(text, word, words):
    if word not in ("move", "status", "delete", "connect") or word == "move" and words[1] not in ("by", "to"):
        raise Unreadable(f"unknown edit {word} {' '.join(words)}")
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    names = [name for name in re.findall(r"^    - (\S+) ", body, re.M) if fnmatch.fnmatchcase(name, words[0])]
    if not names:
        raise Unreadable(f"{word} {words[0]}: no such component")
    either = "|".join(map(re.escape, names))
    line = re.compile(rf"^    - ({either}) (\S+) (.*?)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;\n", re.M)

    def placed(match, status, dx, dy):
        name, master, source, _, x, y, orient = match.groups()
        return f"    - {name} {master} {source}+ {status} ( {int(x) + dx} {int(y) + dy} ) {orient} ;\n"

    if word == "move":
        dx, dy = (round(float(v) * unit) for v in words[2:4])
        if words[1] == "to":
            corners = [(int(match.group(5)), int(match.group(6))) for match in line.finditer(text)]
            dx -= min(x for x, _ in corners)
            dy -= min(y for _, y in corners)
        return line.sub(lambda match: placed(match, match.group(4), dx, dy), text)
    if word == "status":
        return line.sub(lambda match: placed(match, words[1], 0, 0), text)
    if word == "delete":
        text = line.sub("", text)
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - len(names)} ;", text,
                      flags=re.M)
        return re.sub(rf" \( (?:{either}) \S+ \)", "", text)
    pin, net = words[1:3]
    text = re.sub(rf" \( (?:{either}) {re.escape(pin)} \)", "", text)
    match = re.compile(rf"^    - {re.escape(net)}(?= )", re.M).search(text, text.index("\nNETS "))
    if not match:
        raise Unreadable(f"connect: no net {net}")
    return text[:match.end()] + "".join(f" ( {name} {pin} )" for name in names) + text[match.end():]


def run_case(args, lines, folder):
    stage = Path(args.stage)
    placed = (stage / "place.def").read_text()
    placed_chains = (stage / "chains.txt").read_text()
    chains = placed_chains
    mode, expected, overrides = "eco" if args.patch else "place", [], {}
    if mode == "eco":
        edited = (Path(args.final) / f"{args.level}.def").read_text()
        chains = final_chains(args).read_text()
        patch = Path(args.patch).read_text()
        roles = Path(args.patch_spares).read_text()
    else:
        edited = placed
    for line in lines:
        word, _, rest = line.strip().partition(" ")
        if word == "mode" and rest in ("place", "final", "eco") and (rest == "eco") == (mode == "eco"):
            mode = rest
        elif word == "expect":
            expected.append(rest)
        elif word == "set":
            key, _, value = rest.partition(" ")
            overrides[key] = value[1:-1] if value.startswith("{") and value.endswith("}") else value
        elif word == "chain":
            name, member = rest.split()
            header = re.search(rf"^chain {re.escape(name)} (\d+)$", chains, re.M)
            if not header:
                raise Unreadable(f"chain {name}: no such chain")
            chains = chains[:header.start()] + f"chain {name} {int(header.group(1)) + 1}\n  {member}" + chains[header.end():]
        elif word == "chains" and rest == "placement" and mode == "eco":
            chains = placed_chains
        elif word == "unlist" and mode == "eco":
            kept = [row for row in roles.splitlines(keepends=True) if row.split(",")[0] != rest]
            if len(kept) == len(roles.splitlines()):
                raise Unreadable(f"unlist {rest}: not in the spares table")
            roles = "".join(kept)
        elif word and not word.startswith("#"):
            edited = edit_def(edited, word, rest.split())

    (folder / "place").mkdir(exist_ok=True)
    (folder / "final").mkdir(exist_ok=True)
    (folder / "place" / "place.def").write_text(edited if mode == "place" else placed)
    (folder / "place" / "chains.txt").write_text(placed_chains if mode == "eco" else chains)
    (folder / "final" / f"{args.level}.def").write_text(edited)
    tables, chain_list = None, None
    if mode == "eco":
        chain_list = folder / "final" / "chains.txt"
        chain_list.write_text(chains)
        tables = [folder / "final" / "patch.csv", folder / "final" / "patch_spares.csv"]
        tables[0].write_text(patch)
        tables[1].write_text(roles)
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        # A final DEF made from place.def has the placed share
        failures = run(args, folder / "place", folder / "final" if mode != "place" else None, overrides, chain_list,
                       tables, placed_final=mode == "final")
    return failures, [line for line in output.getvalue().splitlines() if line.startswith("FAIL")], expected


def final_chains(args):
    # The ECO stage writes its own chain list beside its DEF
    if args.chains:
        return Path(args.chains)
    return Path(args.final) / "chains.txt" if args.patch else Path(args.stage) / "chains.txt"


def bad_inputs(args):
    # The unedited input must pass (in both modes without the patch), and each case must fail with every text
    # it expects
    check = Check()
    pattern = "spares_eco_*.txt" if args.patch else CASE_NAMES[args.level]
    cases = sorted(CASES.glob(pattern))
    check.expect(len(cases) > 0, f"{len(cases)} cases {pattern}")
    runs = [("unedited final DEF of the patch", [])] if args.patch else \
        [("unedited", []), ("unedited as the final DEF", ["mode final"])]
    runs += [(case.stem, case.read_text().splitlines()) for case in cases]
    with tempfile.TemporaryDirectory() as folder:
        for name, lines in runs:
            try:
                failures, failed, expected = run_case(args, lines, Path(folder))
            except (Unreadable, OSError, ValueError, IndexError) as error:
                check.expect(False, f"{name} cannot be made: {error}")
                continue
            if name.startswith("unedited"):
                check.expect(failures == 0, f"{name} passes" + (f" ({failed[0]})" if failed else ""))
                continue
            shown = [next((line for line in failed if text in line), None) for text in expected]
            if not expected or None in shown:
                check.expect(False, f"{name} fails with {len(failed)} lines, not showing all of {expected}: {failed[:2]}")
            else:
                check.expect(True, f"{name} fails: {' / '.join(dict.fromkeys(shown))}")
    print(f"{check.failures} failed")
    return check.failures


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan, scan and spare-cell targets.")
    parser.add_argument("--level", required=True, choices=["mme_bank", "mme"])
    parser.add_argument("--stage", required=True, help="stage folder with place.def and chains.txt")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--cells", required=True, help="cells.tcl of the set-up")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the partition's abstract")
    parser.add_argument("--final", help="final stage folder with LEVEL.def, whose spares are checked against place.def")
    parser.add_argument("--patch", help="metal-only patch as instance,pin,net rows, which the used spares must follow")
    parser.add_argument("--patch-spares", help="the patch's spares as spare,role rows")
    parser.add_argument("--chains", help="chain list of the final DEF (default: chains.txt of the final folder with "
                        "--patch, else of the stage)")
    parser.add_argument("--bad-inputs", action="store_true", help="run the spare cases of tests/cases on copies")
    args = parser.parse_args()
    if bool(args.patch) != bool(args.patch_spares) or (args.patch or args.chains) and not args.final:
        parser.error("--patch and --patch-spares go together, and with --chains need --final")
    if args.bad_inputs:
        return 1 if bad_inputs(args) else 0
    tables = [Path(args.patch), Path(args.patch_spares)] if args.patch else None
    chain_list = final_chains(args) if args.final else None
    return 1 if run(args, Path(args.stage), Path(args.final) if args.final else None, {}, chain_list, tables) else 0


if __name__ == "__main__":
    sys.exit(main())
