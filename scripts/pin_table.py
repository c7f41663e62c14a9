#!/usr/bin/env python3
import argparse
import contextlib
import csv
import fnmatch
import hashlib
import io
import re
import shlex
import sys
import tempfile
from decimal import Decimal, InvalidOperation
from pathlib import Path

COLUMNS = ["object", "name", "direction", "use", "layer", "x", "y", "orientation", "left", "bottom", "right", "top",
           "edge"]
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SHOWN = 20  # difference lines of one kind before they are counted


class Unreadable(Exception):
    pass


# READING A DEF

def tokens(text):
    return re.findall(r"[();]|[^\s();]+", text)


def point(words, at, path, pin):
    if len(words) < at + 4 or words[at:at + 4:3] != ["(", ")"]:
        raise Unreadable(f"{path}: pin {pin}: no point at '{' '.join(words[at:at + 4])}'")
    try:
        return int(words[at + 1]), int(words[at + 2])
    except ValueError:
        raise Unreadable(f"{path}: pin {pin}: cannot read point ( {words[at + 1]} {words[at + 2]} )")


def read_pin(words, path):
    # One pin statement: its own keywords, then ports of shapes and a placement each
    name = words[1]
    pin = {"name": name, "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    at = 2
    while at < len(words):
        if words[at] != "+" or at + 1 >= len(words):
            raise Unreadable(f"{path}: pin {name}: cannot read '{' '.join(words[at:at + 3])}'")
        key = words[at + 1]
        at += 2
        if key in ("NET", "DIRECTION", "USE"):
            if key != "NET":
                pin[key.lower()] = words[at]
            at += 1
        elif key == "SPECIAL":
            continue
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[at]
            at += 1
            while words[at:at + 1] and words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            low = point(words, at, path, name)
            high = point(words, at + 4, path, name)
            port["shapes"].append((layer, *low, *high))
            at += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None or port["place"]:
                raise Unreadable(f"{path}: pin {name}: a placement without a port of its own")
            port["place"] = (*point(words, at, path, name), words[at + 4] if at + 4 < len(words) else "")
            at += 5
        else:
            raise Unreadable(f"{path}: pin {name}: {key} is not read by this check")
    return pin


def read_def(path):
    text = Path(path).read_text()
    unit = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^\s*DESIGN (\S+) ;", text, re.M)
    if not unit or not die or not design:
        raise Unreadable(f"{path} has no design name, units or rectangular die area")
    match = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path} has no PINS section")
    statements = " ".join(match.group(2).split()).split(";")
    if statements[-1].strip():
        raise Unreadable(f"{path}: PINS section ends in '{statements[-1].strip()[:60]}' without ';'")
    pins = []
    for statement in statements[:-1]:
        words = tokens(statement)
        if words[:1] != ["-"] or len(words) < 2:
            raise Unreadable(f"{path}: cannot read pin statement '{statement.strip()[:60]}'")
        pins.append(read_pin(words, path))
    if len(pins) != int(match.group(1)):
        raise Unreadable(f"{path}: PINS holds {len(pins)} pins, {match.group(1)} declared")
    return {"design": design.group(1), "unit": int(unit.group(1)), "die": [int(v) for v in die.groups()],
            "pins": pins}


# TABLE ROWS

TRANSFORM = {
    "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
    "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
}


def microns(value, unit):
    return format(Decimal(value) / Decimal(unit), "f")


def edge(die, place, shape):
    # The die edge that the shape, placed, touches
    if shape[1:] == ("",) * 4 or place[2] not in TRANSFORM:
        return "unknown"
    corners = [TRANSFORM[place[2]](*corner) for corner in ((shape[1], shape[2]), (shape[3], shape[4]))]
    xs = [Decimal(place[0]) + a for a, _ in corners]
    ys = [Decimal(place[1]) + b for _, b in corners]
    for name, touches in (("west", min(xs) <= die[0]), ("east", max(xs) >= die[2]),
                          ("south", min(ys) <= die[1]), ("north", max(ys) >= die[3])):
        if touches:
            return name
    return "inside"


def def_rows(design):
    unit = design["unit"]
    rows = [["die", design["design"], "", "", "", "", "", "", *(microns(v, unit) for v in design["die"]), ""]]
    for pin in design["pins"]:
        for port in pin["ports"] or [{"shapes": [], "place": None}]:
            place = port["place"] or ("", "", "")
            place_um = [microns(v, unit) if v != "" else "" for v in place[:2]]
            for shape in port["shapes"] or [("", "", "", "", "")]:
                shape_um = [microns(v, unit) if v != "" else "" for v in shape[1:]]
                side = edge(design["die"], place, shape) if port["place"] else "unplaced"
                rows.append(["pin", pin["name"], pin["direction"], pin["use"], shape[0], *place_um, place[2],
                             *shape_um, side])
    return rows


def read_table(path):
    # Rows of a table written by this script; lines that begin with '#' are comments
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        raise Unreadable(f"{path}: header {rows[0] if rows else 'missing'}, {','.join(COLUMNS)} expected")
    rows = [row for row in rows[1:] if row]
    bad = [row for row in rows if len(row) != len(COLUMNS) or row[0] not in ("die", "pin")]
    if bad:
        raise Unreadable(f"{path}: {len(bad)} rows cannot be read, first {','.join(bad[0])}")
    return rows


# COMPARISON

def numbers(row):
    try:
        return tuple(Decimal(v) if v else None for v in row[5:7] + row[8:12])
    except InvalidOperation:
        raise Unreadable(f"cannot read a coordinate of {row[1]}: {','.join(row)}")


def by_pin(rows):
    pins = {}
    for row in rows:
        if row[0] == "pin":
            pins.setdefault(row[1], []).append(row)
    return pins


def describe(row):
    x, y, left, bottom, right, top = (format(v.normalize(), "f") if v is not None else "none" for v in numbers(row))
    return f"{row[4]} at ({x}, {y}) {row[7]}, shape ({left} {bottom} {right} {top}), {row[12]} edge"


def edge_order(pins, names, side):
    # Single-shape signal and clock pins of one edge, in order along it
    along = 6 if side in ("west", "east") else 5
    placed = [(Decimal(rows[0][along]), name) for name, rows in pins.items()
              if name in names and len(rows) == 1 and rows[0][3] not in ("POWER", "GROUND") and rows[0][12] == side]
    return [name for _, name in sorted(placed)]


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, ok, message):
        print(("pass: " if ok else "FAIL: ") + message)
        self.failures += 0 if ok else 1

    def differences(self, label, lines, passed):
        for line in lines[:SHOWN]:
            self.expect(False, line)
        if len(lines) > SHOWN:
            self.expect(False, f"{len(lines) - SHOWN} more {label} not shown")
        if not lines:
            self.expect(True, passed)


def compare(reference, candidate, check):
    die = [row for row in reference if row[0] == "die"]
    found = [row for row in candidate if row[0] == "die"]
    if len(die) != 1:
        raise Unreadable(f"the table holds {len(die)} die rows, 1 expected")
    box = " ".join(die[0][8:12])
    check.expect(found[0][8:12] == die[0][8:12] or numbers(found[0])[2:] == numbers(die[0])[2:],
                 f"die area ({' '.join(found[0][8:12])}) um, the table's ({box})")
    check.expect(found[0][1] == die[0][1], f"design {found[0][1]}, the table's {die[0][1]}")

    # PIN SET
    table = by_pin(reference)
    pins = by_pin(candidate)
    check.expect(len(pins) > 0, f"{len(pins)} pins in the DEF")
    if not pins or not table:
        check.expect(bool(table), f"{len(table)} pins in the table")
        return
    missing = [name for name in table if name not in pins]
    extra = [name for name in pins if name not in table]
    check.differences("pin set differences", [f"pin {name} missing from the DEF" for name in missing]
                      + [f"pin {name} in the DEF, not in the table" for name in extra],
                      f"{len(pins)} pins, the same set as the table")
    common = [name for name in table if name in pins]

    # DIRECTION, USE, LAYER AND PLACE
    for column, label in ((2, "direction"), (3, "use")):
        wrong = [f"{name} {label} {pins[name][0][column] or 'none'}, the table's {table[name][0][column] or 'none'}"
                 for name in common if pins[name][0][column] != table[name][0][column]]
        check.differences(f"{label} differences", wrong, f"{len(common)} pins of the same {label} as the table")
    layers = [f"{name} on {' '.join(sorted({row[4] for row in pins[name]}))}, the table's "
              f"{' '.join(sorted({row[4] for row in table[name]}))}"
              for name in common if sorted(row[4] for row in pins[name]) != sorted(row[4] for row in table[name])]
    check.differences("layer differences", layers, f"{len(common)} pins on the same layers as the table")
    moved = []
    for name in common:
        ours = sorted((row[4], row[7], numbers(row)) for row in pins[name])
        theirs = sorted((row[4], row[7], numbers(row)) for row in table[name])
        if ours == theirs:
            continue
        if len(pins[name]) == 1 and len(table[name]) == 1:
            moved.append(f"{name}: {describe(pins[name][0])}; the table's {describe(table[name][0])}")
        else:
            unmatched = len([shape for shape in ours if shape not in theirs])
            moved.append(f"{name}: {unmatched} of {len(ours)} shapes differ from the table's {len(theirs)}")
    check.differences("pins placed otherwise", moved,
                      f"{len(common)} pins at the table's position, orientation and shape")

    # ORDER ALONG EACH EDGE
    for side in ("west", "south", "east", "north"):
        both = {name for name in common if all(row[12] == side for row in pins[name] + table[name])}
        ours = edge_order(pins, both, side)
        theirs = edge_order(table, both, side)
        if not theirs and not ours:
            continue
        if ours == theirs:
            check.expect(True, f"{side} edge: {len(ours)} signal pins in the table's order")
            continue
        at = next(k for k, (a, b) in enumerate(zip(ours, theirs)) if a != b)
        start = "south" if side in ("west", "east") else "west"
        check.expect(False, f"{side} edge: order differs from the table's at place {at + 1} of {len(ours)} from the "
                     f"{start} end: "
                     f"{', '.join(ours[at:at + 3])} in the DEF, {', '.join(theirs[at:at + 3])} in the table")


def check_def(table_path, def_path):
    check = Check()
    for path in (table_path, def_path):
        if not Path(path).is_file():
            check.expect(False, f"{path} is missing")
    if not check.failures:
        try:
            compare(read_table(table_path), def_rows(read_def(def_path)), check)
        except Unreadable as error:
            check.expect(False, str(error))
        except IndexError:
            check.expect(False, f"{def_path}: a pin statement ends early")
        except (OSError, UnicodeDecodeError) as error:
            check.expect(False, f"cannot read: {error}")
    print(f"{check.failures} failed")
    return check.failures


# BAD INPUTS
# A DEF written from the table must pass; each case edits a copy of it and must fail with the lines it
# expects. A missing DEF must fail too.

def write_def(rows):
    die = next(row for row in rows if row[0] == "die")
    unit = 1000

    def units(value):
        scaled = Decimal(value) * unit
        if scaled != scaled.to_integral_value():
            raise Unreadable(f"{value} um is off the {unit} per um grid")
        return str(int(scaled))

    pins = by_pin(rows)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {die[1]} ;",
             f"UNITS DISTANCE MICRONS {unit} ;",
             "DIEAREA ( {} {} ) ( {} {} ) ;".format(*(units(v) for v in die[8:12])), f"PINS {len(pins)} ;"]
    for name, shapes in pins.items():
        first = shapes[0]
        special = " + SPECIAL" if first[3] in ("POWER", "GROUND") else ""
        lines.append(f"    - {name} + NET {name}{special} + DIRECTION {first[2]} + USE {first[3]}")
        ports = {}
        for row in shapes:
            ports.setdefault(tuple(row[5:8]), []).append(row)
        for (x, y, orient), members in ports.items():
            lines.append("      + PORT")
            lines += ["        + LAYER {} ( {} {} ) ( {} {} )".format(row[4], *(units(v) for v in row[8:12]))
                      for row in members]
            lines.append(f"        + FIXED ( {units(x)} {units(y)} ) {orient}")
        lines[-1] += " ;"
    return "\n".join(lines + ["END PINS", "END DESIGN", ""])


def edit_def(text, word, words):
    body_start = text.index("\nPINS ")
    body_end = text.index("\nEND PINS") + 1

    def statement(name):
        match = re.compile(rf"^    - {re.escape(name)} .*?;\n", re.S | re.M).search(text, body_start, body_end)
        if not match:
            raise Unreadable(f"{word}: no pin {name}")
        return match

    def placement(match):
        found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(0))
        return found, int(found.group(1)), int(found.group(2))

    if word == "swap" and len(words) == 2:
        first, second = sorted((statement(name) for name in words), key=lambda match: match.start())
        (a, ax, ay), (b, bx, by) = placement(first), placement(second)
        one = first.group(0)[:a.start(1)] + f"{bx} {by}" + first.group(0)[a.end(2):]
        two = second.group(0)[:b.start(1)] + f"{ax} {ay}" + second.group(0)[b.end(2):]
        return text[:first.start()] + one + text[first.end():second.start()] + two + text[second.end():]
    if word == "move" and len(words) == 3:
        match = statement(words[0])
        found, x, y = placement(match)
        x += round(Decimal(words[1]) * 1000)
        y += round(Decimal(words[2]) * 1000)
        moved = match.group(0)[:found.start(1)] + f"{x} {y}" + match.group(0)[found.end(2):]
        return text[:match.start()] + moved + text[match.end():]
    if word in ("direction", "layer") and len(words) == 2:
        match = statement(words[0])
        key = {"direction": "DIRECTION", "layer": "LAYER"}[word]
        changed, count = re.subn(rf"\+ {key} \S+", f"+ {key} {words[1]}", match.group(0))
        if not count:
            raise Unreadable(f"{word}: pin {words[0]} has no {key}")
        return text[:match.start()] + changed + text[match.end():]
    if word == "delete" and len(words) == 1:
        pattern = re.compile(r"^    - (\S+) .*?;\n", re.S | re.M)
        kept, removed, at = [], 0, body_start
        for match in pattern.finditer(text, body_start, body_end):
            kept.append(text[at:match.start()])
            at = match.end()
            if fnmatch.fnmatchcase(match.group(1), words[0]):
                removed += 1
            else:
                kept.append(match.group(0))
        if not removed:
            raise Unreadable(f"delete {words[0]}: no such pin")
        text = text[:body_start] + "".join(kept) + text[at:]
        return re.sub(r"^PINS (\d+) ;", lambda found: f"PINS {int(found.group(1)) - removed} ;", text, flags=re.M)
    if word == "replace" and " => " in " ".join(words):
        old, new = " ".join(words).split(" => ", 1)
        if old not in text:
            raise Unreadable(f"replace: no '{old}' in the DEF")
        return text.replace(old, new)
    raise Unreadable(f"unknown edit {word} {' '.join(words)}")


def bad_inputs(table_path, pattern):
    check = Check()
    cases = sorted(CASES.glob(pattern))
    check.expect(len(cases) > 0, f"{len(cases)} cases {pattern}")
    with tempfile.TemporaryDirectory() as folder:
        written = Path(folder) / "written.def"
        try:
            base = write_def(read_table(table_path))
        except (Unreadable, OSError, StopIteration) as error:
            check.expect(False, f"no DEF can be written from {table_path}: {error}")
            base = None
        runs = [("missing DEF", None), ("DEF written from the table", [])]
        runs += [(case.stem, case.read_text().splitlines()) for case in cases]
        for name, lines in runs:
            if base is None and lines is not None:
                continue
            text, expected = base, []
            try:
                for line in lines or []:
                    word, _, rest = line.strip().partition(" ")
                    if word == "expect":
                        expected.append(rest)
                    elif word and not word.startswith("#"):
                        text = edit_def(text, word, rest.split())
            except (Unreadable, ValueError, InvalidOperation) as error:
                check.expect(False, f"{name} cannot be made: {error}")
                continue
            if lines is None:
                expected = ["is missing"]
                written.unlink(missing_ok=True)
            else:
                written.write_text(text)
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                failures = check_def(table_path, written)
            failed = [line for line in output.getvalue().splitlines() if line.startswith("FAIL")]
            if lines == []:
                check.expect(failures == 0, f"{name} passes" + (f" ({failed[0]})" if failed else ""))
                continue
            shown = [next((line for line in failed if text in line), None) for text in expected]
            if not expected or not failures or None in shown:
                check.expect(False, f"{name} fails with {len(failed)} lines, not showing all of {expected}: {failed[:2]}")
            else:
                check.expect(True, f"{name} fails: {' / '.join(dict.fromkeys(shown))}")
    print(f"{check.failures} failed")
    return check.failures


def write_table(def_path, out, source):
    rows = def_rows(read_def(def_path))
    if not any(row[0] == "pin" for row in rows):
        raise Unreadable(f"{def_path} has no pins")
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/pin_table.py", *sys.argv[1:]])
    with open(out, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/pin_table.py from {source} (sha256 {digest}): {command}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    pins = len({row[1] for row in rows if row[0] == "pin"})
    print(f"{out}: {pins} pins in {len(rows) - 1} shapes and the die area of {def_path}")


def main():
    parser = argparse.ArgumentParser(description="Table of a DEF's pins and die area, and a check of a DEF against it.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the table of a DEF's pins")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
    check = commands.add_parser("check", help="compare a DEF's pins and die area with a table")
    check.add_argument("--table", required=True)
    check.add_argument("--def", dest="def_path", required=True)
    bad = commands.add_parser("bad-inputs", help="the check on edited copies of a DEF written from the table")
    bad.add_argument("--table", required=True)
    bad.add_argument("--cases", default="pins_*.txt", help="file pattern in tests/cases")
    args = parser.parse_args()

    if args.command == "write":
        try:
            write_table(args.def_path, args.out, args.source)
        except (Unreadable, OSError) as error:
            print(f"FAIL: {error}")
            return 1
        return 0
    if args.command == "check":
        return 1 if check_def(args.table, args.def_path) else 0
    return 1 if bad_inputs(args.table, args.cases) else 0


if __name__ == "__main__":
    sys.exit(main())
