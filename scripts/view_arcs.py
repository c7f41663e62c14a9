#!/usr/bin/env python3
"""List the timing arcs of a partition's Liberty view, or compare the arcs of two views."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

# Pins that only the test logic reads or drives
TEST_PINS = re.compile(r"^(scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    words = tokens(Path(path).read_text())
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced closing brace at token {position}")
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else None
        if following == ":":
            end = words.index(";", position)
            stack[-1].attributes[word] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = words.index(")", position)
            args = [item.strip('"') for item in words[position + 2:close] if item != ","]
            after = words[close + 1] if close + 1 < len(words) else None
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            elif after == ";":
                stack[-1].complex.setdefault(word, []).append(args)
                position = close + 2
            else:
                raise ViewError(f"{path}: unparsed statement {word} at token {position}")
        else:
            raise ViewError(f"{path}: unparsed token {word!r} at token {position}")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups left open")
    return root


def cell_of(root, path):
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            templates[group.args[0]] = group
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells")
    return cells[0], templates


def pins_of(cell):
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(child for child in group.groups if child.kind == "pin")
    return pins


def table_text(table, templates):
    template = templates.get(table.args[0]) if table.args else None
    indices = []
    for name in ("index_1", "index_2", "index_3"):
        values = table.complex.get(name) or (template.complex.get(name) if template else None)
        if values:
            indices.append((name, " ".join(values[0])))
    values = table.complex.get("values")
    if not values:
        raise ViewError(f"table {table.kind} has no values")
    return (tuple(indices), " ".join(values[0]))


def arcs(path):
    """Map (pin, related pin, type, sense, condition, number) to the arc's tables."""
    root = parse(path)
    cell, templates = cell_of(root, path)
    result = {}
    for pin in pins_of(cell):
        name = pin.args[0]
        seen = {}
        for timing in (group for group in pin.groups if group.kind == "timing"):
            attributes = timing.attributes
            key = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""), attributes.get("sdf_cond", attributes.get("when", "")))
            number = seen.get(key, 0)
            seen[key] = number + 1
            tables = {table.kind: table_text(table, templates) for table in timing.groups}
            if not tables:
                raise ViewError(f"{path}: arc {key} has no table")
            result[key + (number,)] = tables
    if not result:
        raise ViewError(f"{path}: no timing arc")
    return result


def worst(tables):
    numbers = []
    for kind, (_, values) in tables.items():
        if kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            numbers.extend(float(item) for item in values.replace('"', " ").replace(",", " ").split())
    return max(numbers) if numbers else None


def summary(view):
    counts = {}
    for key in view:
        pin, related, kind = key[0], key[1], key[2]
        group = "test" if TEST_PINS.match(pin) or TEST_PINS.match(related) else "functional"
        bus = re.sub(r"\[\d+\]", "[*]", pin)
        counts.setdefault((group, bus, related, kind), 0)
        counts[(group, bus, related, kind)] += 1
    return counts


def command_list(options):
    view = arcs(options.view)
    print("group\tpin\trelated_pin\ttiming_type\tarcs")
    for (group, pin, related, kind), count in sorted(summary(view).items()):
        print(f"{group}\t{pin}\t{related}\t{kind}\t{count}")
    return 0


def command_compare(options):
    free = arcs(options.free)
    held = arcs(options.held)
    failures = []
    functional_free = {key: value for key, value in free.items() if not (TEST_PINS.match(key[0]) or TEST_PINS.match(key[1]))}
    functional_held = {key: value for key, value in held.items() if not (TEST_PINS.match(key[0]) or TEST_PINS.match(key[1]))}
    for key in sorted(set(functional_free) | set(functional_held)):
        if key not in functional_held:
            failures.append(f"functional arc only with scan_en free: {key}")
        elif key not in functional_free:
            failures.append(f"functional arc only with scan_en held: {key}")
        elif functional_free[key] != functional_held[key]:
            failures.append(f"functional arc differs: {key}")
    test_free = len(free) - len(functional_free)
    test_held = len(held) - len(functional_held)
    print(f"functional arcs: {len(functional_free)} free, {len(functional_held)} held")
    print(f"test arcs: {test_free} free, {test_held} held")
    for line in failures[:40]:
        print(line)
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more")
    print("VIEW ARCS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def command_against(options):
    new = arcs(options.new)
    old = arcs(options.old)
    print("pin\trelated_pin\ttiming_type\told_worst\tnew_worst\tchange")
    rows = []
    for key in sorted(set(new) | set(old)):
        before = worst(old[key]) if key in old else None
        after = worst(new[key]) if key in new else None
        if before is None or after is None:
            rows.append((key, before, after, None))
        else:
            rows.append((key, before, after, after - before))
    grouped = {}
    for key, before, after, change in rows:
        bus = re.sub(r"\[\d+\]", "[*]", key[0])
        group = grouped.setdefault((bus, key[1], key[2]), [])
        group.append((before, after, change))
    for (pin, related, kind), items in sorted(grouped.items()):
        changes = [item[2] for item in items if item[2] is not None]
        missing = sum(1 for item in items if item[2] is None)
        if changes:
            low = min(changes)
            high = max(changes)
            text = f"{low:+.1f} to {high:+.1f}"
        else:
            text = "none comparable"
        olds = [item[0] for item in items if item[0] is not None]
        news = [item[1] for item in items if item[1] is not None]
        old_text = f"{max(olds):.1f}" if olds else "absent"
        new_text = f"{max(news):.1f}" if news else "absent"
        note = f" ({missing} in one view only)" if missing else ""
        print(f"{pin}\t{related}\t{kind}\t{old_text}\t{new_text}\t{text}{note}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="arcs of one view by pin, related pin and type")
    listing.add_argument("view")
    compare = commands.add_parser("compare", help="views of one database with scan_en free and held")
    compare.add_argument("--free", required=True)
    compare.add_argument("--held", required=True)
    against = commands.add_parser("against", help="worst value of each arc against an older view")
    against.add_argument("--new", required=True)
    against.add_argument("--old", required=True)
    options = parser.parse_args()
    try:
        handler = {"list": command_list, "compare": command_compare, "against": command_against}[options.command]
        return handler(options)
    except (OSError, ViewError, ValueError) as error:
        print(f"view arcs: {error}")
        print("VIEW ARCS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
