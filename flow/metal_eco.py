#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

# Layers that the change may touch: pins on M1, new wire on M2 to M4, and the vias between them
CHANGE_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4"]
ROUTE_LAYERS = ["M2", "M3", "M4"]
ANCHOR_MARGIN = 54      # clearance of an anchor pin from the other shapes on its segment, DEF units
ANCHOR_LENGTH = 72      # shortest anchor pin
WINDOW_MARGIN = 15000   # scratch window around the change, DEF units


def fail(message):
    sys.exit(f"metal ECO: {message}")


def layer_number(layer):
    match = re.fullmatch(r"M(\d)", layer)
    return int(match.group(1)) if match else None


def via_layers(name):
    match = re.match(r"[Vv][Ii][Aa](\d)_?(\d)", name)
    if not match:
        fail(f"via {name} names no layers")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def unescape(name):
    return name.replace("\\", "")


# LIBRARY
# Layer widths from the technology LEF, pin rectangles and sizes of the cells
class Library:
    def __init__(self, cells_tcl):
        text = Path(cells_tcl).read_text()
        tech = re.search(r"set setup\(tech_lef\) \{([^}]*)\}", text).group(1).split()
        cells = re.search(r"set setup\(cell_lef\) \{([^}]*)\}", text).group(1).split()
        self.width = {}
        self.macros = {}
        for path in tech:
            self.read_tech(Path(path).read_text())
        for path in cells:
            self.read_cells(Path(path).read_text())

    def read_tech(self, text):
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH ([\d.]+)", match.group(2), re.M)
            if width and "ROUTING" in match.group(2):
                self.width[match.group(1)] = round(float(width.group(1)) * 1000)

    def read_cells(self, text):
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        rects.append((layer, *[round(float(v) * 1000) for v in words[1:5]]))
                pins[pin.group(1)] = rects
            self.macros[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)


def place_rect(rect, x, y, orient, width, height):
    layer, x1, y1, x2, y2 = rect
    if orient == "N":
        points = [(x + x1, y + y1), (x + x2, y + y2)]
    elif orient == "S":
        points = [(x + width - x1, y + height - y1), (x + width - x2, y + height - y2)]
    elif orient == "FN":
        points = [(x + width - x1, y + y1), (x + width - x2, y + y2)]
    elif orient == "FS":
        points = [(x + x1, y + height - y1), (x + x2, y + height - y2)]
    else:
        fail(f"orientation {orient} is not handled")
    (ax, ay), (bx, by) = points
    return layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# DEF
# The sections are kept as text; NETS is split into one block of lines a net.
class Def:
    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()
        starts = {}
        for index, line in enumerate(self.lines):
            word = line.split(" ", 1)[0]
            if word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
                starts[word] = index
            elif line.startswith("END ") and line[4:].strip() in starts:
                starts["END " + line[4:].strip()] = index
        self.sections = starts
        self.components = {}
        for line in self.section("COMPONENTS"):
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                self.components[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        self.nets = {}
        self.order = []
        block = None
        for line in self.section("NETS"):
            if line.startswith("    - "):
                block = [line]
            elif block is not None:
                block.append(line)
            if block is not None and line.rstrip().endswith(";"):
                net = Net(block)
                self.nets[net.name] = net
                self.order.append(net.name)
                block = None

    def section(self, name):
        return self.lines[self.sections[name] + 1:self.sections["END " + name]]


class Net:
    def __init__(self, block):
        self.text = block
        self.name = unescape(block[0].split()[1])
        self.raw_name = block[0].split()[1]
        header = []
        routing = []
        in_routing = False
        for line in block:
            stripped = line.strip()
            if stripped.startswith("+ ROUTED") or stripped.startswith("+ FIXED") or (in_routing and stripped.startswith("NEW")):
                in_routing = True
                routing.append(stripped.rstrip(";").strip())
            else:
                header.append(line)
        joined = " ".join(header)
        self.pins = [(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", joined.split(" + ")[0])]
        self.properties = re.findall(r"\+ (?!ROUTED|FIXED)([^+;]+)", " ".join(header[0:]))
        self.ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", joined)
        self.elements = [Element(text) for text in routing]
        self.changed = False


class Element:
    def __init__(self, text):
        words = text.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").split()
        self.text = "NEW " + " ".join(words[1:])
        self.layer = words[1]
        self.taper = "TAPER" in words
        points = []
        self.via = None
        self.patch = None
        index = 2
        last = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append((x, y))
                index = close + 1
            elif word == "RECT":
                self.patch = [int(v) for v in words[index + 2:index + 6]]
                index += 7
            elif word in ("TAPER",):
                index += 1
            elif word == "TAPERRULE":
                index += 2
            else:
                self.via = word
                index += 1
        self.points = points
        if self.via and len(points) > 1:
            fail(f"a wire that ends in a via is not handled: {text}")
        if self.via:
            self.layers = via_layers(self.via)
        else:
            self.layers = (self.layer,)

    def kind(self):
        if self.via:
            return "via"
        if self.patch:
            return "patch"
        return "segment"

    def nodes(self):
        if self.via:
            x, y = self.points[-1]
            return [(layer, x, y) for layer in self.layers]
        return [(self.layer, x, y) for x, y in self.points]

    # Exact rectangles of a wire or patch, for a held copy in the scratch session
    def rects(self, width):
        if self.patch:
            x, y = self.points[0]
            dx1, dy1, dx2, dy2 = self.patch
            return [(self.layer, x + dx1, y + dy1, x + dx2, y + dy2)]
        if self.via:
            return []
        half = width // 2
        result = []
        for (x1, y1), (x2, y2) in zip(self.points, self.points[1:]):
            result.append((self.layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        if len(self.points) == 1:
            x, y = self.points[0]
            result.append((self.layer, x - half, y - half, x + half, y + half))
        return result

    def touches(self, rect):
        layer, x1, y1, x2, y2 = rect
        for node_layer, x, y in self.nodes():
            if node_layer == layer and x1 <= x <= x2 and y1 <= y <= y2:
                return True
        return False


def on_segment(point, element):
    (x, y) = point
    for (x1, y1), (x2, y2) in zip(element.points, element.points[1:]):
        if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
            return True
    return False


# TABLE
def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"instance", "pin", "net"}:
        fail(f"{path} must have the columns instance, pin, net")
    return [(unescape(row["instance"]), row["pin"], row["net"]) for row in rows]


# PIN SHAPES
def pin_rects(library, design, instance, pin):
    if instance not in design.components:
        fail(f"instance {instance} is not in the layout")
    master, x, y, orient = design.components[instance]
    if master not in library.macros:
        fail(f"cell {master} of {instance} is not in the libraries")
    width, height, pins = library.macros[master]
    if pin not in pins:
        fail(f"{instance} ({master}) has no pin {pin}")
    return [place_rect(rect, x, y, orient, width, height) for rect in pins[pin]]


def centre(rects):
    xs = [(r[1] + r[3]) / 2 for r in rects]
    ys = [(r[2] + r[4]) / 2 for r in rects]
    return sum(xs) / len(xs), sum(ys) / len(ys)


# TRIM
# The wire that served a pin that leaves its net goes back to the first joint or to a pin that stays. Only
# M1 to M4 and the vias between them are taken off: a way up to M5 or higher stays as it is.
def trim(net, removed_rects, kept_rects, width):
    alive = [True] * len(net.elements)
    taken = []

    def removable(element):
        return all(layer in ("M1", "M2", "M3", "M4") for layer in element.layers)

    def incident(node):
        layer, x, y = node
        found = []
        for index, element in enumerate(net.elements):
            if not alive[index] or element.kind() == "patch":
                continue
            if element.via:
                if node in element.nodes():
                    found.append(index)
            elif element.layer == layer and on_segment((x, y), element):
                found.append(index)
        return found

    def is_terminal(node):
        layer, x, y = node
        return any(r[0] == layer and r[1] <= x <= r[3] and r[2] <= y <= r[4] for r in kept_rects)

    frontier = []
    for index, element in enumerate(net.elements):
        if any(element.touches(rect) for rect in removed_rects):
            if not removable(element):
                fail(f"net {net.name}: the wire on a leaving pin is on {element.layers}")
            alive[index] = False
            taken.append(element)
            frontier.extend(element.nodes())
    if not taken:
        fail(f"net {net.name}: no wire reaches the pin that leaves it")
    while frontier:
        node = frontier.pop()
        if is_terminal(node):
            continue
        users = incident(node)
        if len(users) != 1:
            continue
        element = net.elements[users[0]]
        if not removable(element) or node not in element.nodes():
            continue
        alive[users[0]] = False
        taken.append(element)
        frontier.extend(n for n in element.nodes() if n != node)
    # Patches on nodes that no wire reaches any more
    live_nodes = set()
    for index, element in enumerate(net.elements):
        if alive[index] and element.kind() != "patch":
            live_nodes.update(element.nodes())
    for index, element in enumerate(net.elements):
        if alive[index] and element.kind() == "patch":
            node = element.nodes()[0]
            if not any(node[0] == n[0] and (node[1], node[2]) == (n[1], n[2]) for n in live_nodes) and \
                    not any(e.layer == node[0] and on_segment(node[1:], e) for i, e in enumerate(net.elements)
                            if alive[i] and e.kind() == "segment"):
                alive[index] = False
                taken.append(element)
    net.elements = [e for i, e in enumerate(net.elements) if alive[i]]
    for element in net.elements:
        for layer, x1, y1, x2, y2 in element.rects(width.get(element.layer, 0)) + [(n[0], n[1], n[2], n[1], n[2]) for n in element.nodes()]:
            for r in removed_rects:
                if r[0] == layer and x1 <= r[3] and r[1] <= x2 and y1 <= r[4] and r[2] <= y2:
                    fail(f"net {net.name}: wire on {layer} still covers a pin that leaves it")
    return taken


# ANCHOR
# A branch joins its net's wire at the nearest stretch of M2 to M4 that is clear of vias, joints and patches
def anchor(net, point, library):
    best = None
    others = [n for e in net.elements if e.kind() != "segment" for n in e.nodes()]
    joints = {}
    for element in net.elements:
        for node in element.nodes():
            joints.setdefault(node, 0)
            joints[node] += 1
    for index, element in enumerate(net.elements):
        if element.kind() != "segment" or element.layer not in ROUTE_LAYERS or len(element.points) != 2:
            continue
        (x1, y1), (x2, y2) = element.points
        horizontal = y1 == y2
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        fixed = y1 if horizontal else x1
        stops = [low - ANCHOR_MARGIN, high + ANCHOR_MARGIN]
        for layer, x, y in others + [n for e in net.elements if e is not element for n in e.nodes()]:
            if layer == element.layer and ((horizontal and y == fixed) or (not horizontal and x == fixed)):
                along = x if horizontal else y
                if low - ANCHOR_MARGIN <= along <= high + ANCHOR_MARGIN:
                    stops.append(along)
        stops.sort()
        for a, b in zip(stops, stops[1:]):
            start, end = max(a + ANCHOR_MARGIN, low + ANCHOR_MARGIN), min(b - ANCHOR_MARGIN, high - ANCHOR_MARGIN)
            if end - start < ANCHOR_LENGTH:
                continue
            if horizontal:
                nearest = (min(max(point[0], start), end), fixed)
            else:
                nearest = (fixed, min(max(point[1], start), end))
            distance = abs(nearest[0] - point[0]) + abs(nearest[1] - point[1])
            key = (distance, layer_number(element.layer), start, fixed)
            if best is None or key < best[0]:
                half = library.width[element.layer] // 2
                if horizontal:
                    rect = (element.layer, start, fixed - half, end, fixed + half)
                else:
                    rect = (element.layer, fixed - half, start, fixed + half, end)
                best = (key, index, rect, distance)
    if best is None:
        fail(f"net {net.name} has no stretch of {ROUTE_LAYERS} to join")
    return best[1], best[2], best[3]


# PATCH
def net_block(net, raw_name=None):
    name = raw_name or net.raw_name
    pins = " ".join(f"( {escape_instance(i)} {p} )" for i, p in net.pins)
    properties = "".join(f" + {p.strip()}" for p in net.properties)
    lines = [f"    - {name} {pins}{properties}"]
    for index, element in enumerate(net.elements):
        text = element.text
        lines.append("      " + ("+ ROUTED " + text[4:] if index == 0 else text))
    lines[-1] += " ;"
    return lines


def escape_instance(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def command_patch(args):
    library = Library(args.cells)
    design = Def(args.def_file)
    table = read_table(args.table)
    report = {"nets": {}, "moves": [], "widths": library.width}

    pin_net = {}
    for name in design.order:
        for instance, pin in design.nets[name].pins:
            pin_net[(instance, pin)] = name

    new_nets = {}
    gains = {}
    losses = {}
    for instance, pin, net in table:
        old = pin_net.get((instance, pin))
        if old == net:
            fail(f"{instance}/{pin} is on {net} already")
        if net not in design.nets and not net.startswith("eco_"):
            fail(f"net {net} is not in the layout and is not named as a new one (eco_)")
        if net in design.nets and net.startswith("eco_"):
            fail(f"new net {net} is in the layout already")
        if old is not None:
            losses.setdefault(old, []).append((instance, pin))
        if net in design.nets:
            gains.setdefault(net, []).append((instance, pin))
        else:
            new_nets.setdefault(net, []).append((instance, pin))
        report["moves"].append({"instance": instance, "pin": pin, "from": old, "to": net})

    # Pins leave their nets, and the wire that served them goes
    for name, pins in losses.items():
        net = design.nets[name]
        removed = [r for i, p in pins for r in pin_rects(library, design, i, p)]
        net.pins = [x for x in net.pins if x not in pins]
        kept = [r for i, p in net.pins if i != "PIN" for r in pin_rects(library, design, i, p)]
        taken = trim(net, removed, kept, library.width)
        net.changed = True
        report["nets"].setdefault(name, {"removed": [], "added": []})
        report["nets"][name]["removed"] = sorted({layer for e in taken for layer in e.layers} |
                                                {via_cut(e) for e in taken if e.via})
        report["nets"][name]["removed_elements"] = len(taken)

    # Pins join existing nets through a branch to an anchor on the net's wire
    branches = []
    for name, pins in gains.items():
        net = design.nets[name]
        net.pins += pins
        net.changed = True
        by_instance = {}
        for instance, pin in pins:
            by_instance.setdefault(instance, []).append(pin)
        # Pins that choose the same stretch share one branch
        joined = {}
        for instance, pin_names in sorted(by_instance.items()):
            point = centre([r for p in pin_names for r in pin_rects(library, design, instance, p)])
            index, rect, distance = anchor(net, point, library)
            segment = net.elements[index].rects(library.width[net.elements[index].layer])[0]
            entry = joined.setdefault(index, {"net": name, "pins": [], "anchor_element": index, "anchor": rect,
                                              "segment": segment, "distance": {}})
            entry["pins"] += [[instance, p] for p in pin_names]
            entry["distance"][instance] = round(distance / 1000, 3)
        branches += list(joined.values())
        report["nets"].setdefault(name, {"removed": [], "added": []})

    for name, pins in new_nets.items():
        report["nets"][name] = {"removed": [], "added": [], "new": True}

    Path(args.out).mkdir(parents=True, exist_ok=True)
    write_patched(design, new_nets, Path(args.out) / "patched.def")
    write_scratch(design, library, new_nets, branches, Path(args.out) / "scratch.def")
    report["branches"] = branches
    report["new_nets"] = {k: v for k, v in new_nets.items()}
    Path(args.out, "patch.json").write_text(json.dumps(report, indent=1))
    print(f"metal ECO: {len(table)} pins moved, {len(losses)} nets trimmed, {len(branches)} branches, {len(new_nets)} new nets")


def via_cut(element):
    low, high = element.layers
    return f"V{layer_number(low)}"


def write_patched(design, new_nets, path):
    lines = list(design.lines[:design.sections["NETS"]])
    count = len(design.order) + len(new_nets)
    lines.append(f"NETS {count} ;")
    for name in design.order:
        net = design.nets[name]
        lines.extend(net_block(net) if net.changed else net.text)
    for name, pins in new_nets.items():
        pin_text = " ".join(f"( {escape_instance(i)} {p} )" for i, p in pins)
        lines.append(f"    - {name} {pin_text} + USE SIGNAL ;")
    lines.extend(design.lines[design.sections["END NETS"]:])
    Path(path).write_text("\n".join(lines) + "\n")


# SCRATCH
# The session that routes the change sees every other wire in the window as special wiring that it may not
# move: nets that only lose pins, the wire that a branch joins (its anchor stretch aside) and all others.
def write_scratch(design, library, new_nets, branches, path):
    points = []
    for pins in new_nets.values():
        for instance, pin in pins:
            points.append(centre(pin_rects(library, design, instance, pin)))
    for branch in branches:
        _, x1, y1, x2, y2 = branch["anchor"]
        points.append((x1, y1))
        points.append((x2, y2))
        for instance, pin in branch["pins"]:
            points.append(centre(pin_rects(library, design, instance, pin)))
    left = min(p[0] for p in points) - WINDOW_MARGIN
    bottom = min(p[1] for p in points) - WINDOW_MARGIN
    right = max(p[0] for p in points) + WINDOW_MARGIN
    top = max(p[1] for p in points) + WINDOW_MARGIN

    def inside(x, y):
        return left <= x <= right and bottom <= y <= top

    components = []
    kept = set()
    for line in design.section("COMPONENTS"):
        match = re.match(r"\s*- (\S+) (\S+) ", line)
        if not match:
            continue
        name = unescape(match.group(1))
        if name not in design.components:
            continue
        master, x, y, _ = design.components[name]
        size = library.macros.get(master)
        w, h = (size[0], size[1]) if size else (0, 0)
        if x + w >= left and x <= right and y + h >= bottom and y <= top:
            components.append(line if line.rstrip().endswith(";") else line + " ;")
            kept.add(name)

    anchors = {(b["net"], b["anchor_element"]) for b in branches}
    routed = set(new_nets)
    branch_pins = {(i, p) for b in branches for i, p in b["pins"]}
    special = []
    for name in design.order:
        net = design.nets[name]
        if name in routed:
            continue
        width = library.width
        rects = []
        vias = []
        for index, element in enumerate(net.elements):
            if (name, index) in anchors:
                continue
            if element.via:
                x, y = element.points[-1]
                if inside(x, y):
                    vias.append((element.layers[0], x, y, element.via))
            else:
                for rect in element.rects(ndr_width(design, net, element, width)):
                    if rect[3] >= left and rect[1] <= right and rect[4] >= bottom and rect[2] <= top:
                        rects.append(rect)
        if not rects and not vias:
            continue
        pins = " ".join(f"( {escape_instance(i)} {p} )" for i, p in net.pins if i in kept and (i, p) not in branch_pins)
        block = [f"    - held_{len(special)} {pins} + USE SIGNAL"]
        first = True
        for layer, x1, y1, x2, y2 in rects:
            block.append(f"      + ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        for layer, x, y, via in vias:
            block.append(f"      + ROUTED {layer} 0 ( {x} {y} ) {via}")
        block[-1] += " ;"
        special.append(block)

    lines = strip_section(design.lines[:design.sections["COMPONENTS"]], "REGIONS")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines.extend(components)
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(branches)} ;")
    for index, branch in enumerate(branches):
        layer, x1, y1, x2, y2 = branch["anchor"]
        cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
        lines.append(f"    - eco_anchor_{index} + NET eco_branch_{index} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + LAYER {layer} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} ) + FIXED ( {cx} {cy} ) N ;")
    lines.append("END PINS")
    power = design.section("SPECIALNETS")
    power_count = int(design.lines[design.sections["SPECIALNETS"]].split()[1])
    lines.append(f"SPECIALNETS {power_count + len(special)} ;")
    lines.extend(power)
    for block in special:
        lines.extend(block)
    lines.append("END SPECIALNETS")
    nets = []
    for name, pins in new_nets.items():
        pin_text = " ".join(f"( {escape_instance(i)} {p} )" for i, p in pins)
        nets.append(f"    - {name} {pin_text} + USE SIGNAL ;")
    for index, branch in enumerate(branches):
        pin_text = " ".join(f"( {escape_instance(i)} {p} )" for i, p in branch["pins"])
        nets.append(f"    - eco_branch_{index} ( PIN eco_anchor_{index} ) {pin_text} + USE SIGNAL ;")
    lines.append(f"NETS {len(nets)} ;")
    lines.extend(nets)
    lines.append("END NETS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")
    Path(path.parent, "window.txt").write_text(f"{left} {bottom} {right} {top}\n")


def strip_section(lines, name):
    out = []
    skipping = False
    for line in lines:
        if line.startswith(name + " "):
            skipping = True
            continue
        if skipping and line.startswith("END " + name):
            skipping = False
            continue
        if not skipping:
            out.append(line)
    return out


def ndr_width(design, net, element, width):
    if net.ndr and not element.taper:
        rule = net.ndr.group(1)
        text = "\n".join(design.section("NONDEFAULTRULES"))
        match = re.search(rf"- {re.escape(rule)}\n(.*?)\n\s*;", text, re.S)
        if match:
            layer = re.search(rf"\+ LAYER {element.layer} WIDTH (\d+)", match.group(1))
            if layer:
                return int(layer.group(1))
    return width[element.layer]


# SPLICE
# The routed branches join their nets' wire; the new nets take their wire whole
def command_splice(args):
    design = Def(args.patched)
    routed = Def(args.routed)
    report = json.loads(Path(args.patch_report).read_text())
    added = {}
    for name in routed.order:
        net = routed.nets[name]
        if name.startswith("eco_branch_"):
            branch = report["branches"][int(name.rsplit("_", 1)[1])]
            target = branch["net"]
        elif name in report["new_nets"]:
            target = name
        else:
            continue
        if not net.elements:
            fail(f"net {name} has no wire after routing")
        # Wire that the router laid along the anchor stretch lies on the net's own segment already
        if name.startswith("eco_branch_"):
            layer, x1, y1, x2, y2 = branch["segment"]
            net.elements = [e for e in net.elements if e.via or
                            not all(r[0] == layer and x1 <= r[1] and r[3] <= x2 and y1 <= r[2] and r[4] <= y2
                                    for r in e.rects(report["widths"][e.layer]))]
        for element in net.elements:
            bad = [layer for layer in element.layers if layer not in ("M1", "M2", "M3", "M4")]
            if bad:
                fail(f"net {name} was routed on {bad}")
        added.setdefault(target, []).extend(net.elements)
    missing = [b["net"] for i, b in enumerate(report["branches"]) if f"eco_branch_{i}" not in routed.nets]
    missing += [n for n in report["new_nets"] if n not in routed.nets]
    if missing:
        fail(f"the routed scratch lacks {missing}")
    for target, elements in added.items():
        net = design.nets[target]
        taper = net.ndr is not None
        for element in elements:
            if taper and not element.taper:
                words = element.text.split()
                element.text = " ".join(words[:2] + ["TAPER"] + words[2:])
            net.elements.append(element)
        net.changed = True
        layers = sorted({layer for e in elements for layer in e.layers} | {via_cut(e) for e in elements if e.via})
        report["nets"].setdefault(target, {"removed": [], "added": []})
        report["nets"][target]["added"] = layers
        report["nets"][target]["added_elements"] = len(elements)
    lines = list(design.lines[:design.sections["NETS"]])
    lines.append(design.lines[design.sections["NETS"]])
    for name in design.order:
        net = design.nets[name]
        lines.extend(net_block(net) if net.changed else net.text)
    lines.extend(design.lines[design.sections["END NETS"]:])
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.layers_report).write_text(json.dumps(report, indent=1))
    for name, entry in sorted(report["nets"].items()):
        print(f"metal ECO: net {name}: wire taken off {entry.get('removed') or '-'}, added {entry.get('added') or '-'}")


# CHAINS
# A spare scan flip-flop whose SI and QN the table wires goes into the chain ahead of the flip-flop whose SI
# its QN takes over; the list keeps placement's form.
def command_chains(args):
    table = read_table(args.table)
    si = {i: n for i, p, n in table if p == "SI"}
    qn = {n: i for i, p, n in table if p == "QN"}
    inserted = {}
    for instance, net in si.items():
        if instance.startswith("spare_"):
            continue
        if net in qn:
            inserted[instance] = qn[net]
    for spare in set(inserted.values()):
        if spare not in si:
            fail(f"{spare} drives a chain but its SI is not wired")
    lines = []
    found = set()
    for line in Path(args.place).read_text().splitlines():
        if line.startswith("chain "):
            lines.append(line)
            continue
        name = unescape(line.strip())
        if name in inserted:
            lines.append("  " + escape_instance(inserted[name]))
            found.add(name)
        lines.append(line)
    if found != set(inserted):
        fail(f"flip-flops {sorted(set(inserted) - found)} are in no chain")
    out = []
    for index, line in enumerate(lines):
        if line.startswith("chain "):
            count = 0
            for following in lines[index + 1:]:
                if following.startswith("chain "):
                    break
                count += 1
            words = line.split()
            out.append(f"{words[0]} {words[1]} {count}")
        else:
            out.append(line)
    Path(args.out).write_text("\n".join(out) + "\n")
    for name, spare in inserted.items():
        print(f"metal ECO: {spare} stitched ahead of {name}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("--def", dest="def_file", required=True)
    patch.add_argument("--table", required=True)
    patch.add_argument("--cells", required=True)
    patch.add_argument("--out", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--patch-report", required=True)
    splice.add_argument("--out", required=True)
    splice.add_argument("--layers-report", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("--place", required=True)
    chains.add_argument("--table", required=True)
    chains.add_argument("--def", dest="def_file")
    chains.add_argument("--out", required=True)
    args = parser.parse_args()
    {"patch": command_patch, "splice": command_splice, "chains": command_chains}[args.command](args)


if __name__ == "__main__":
    main()
