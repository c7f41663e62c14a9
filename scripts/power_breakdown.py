#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "period_ns"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001  # of the instance table's total

# INSTANCE GROUPS
# The first rule that matches takes the instance. Synthesis flattens the units, so their registers and clock
# gates keep the unit's prefix while most of their gates get bare numbers, and the layout's repair names its
# buffers after the repair step. Neither of those two can be told apart by unit from the name alone.
GROUPS = [
    ("SRAMs", "cell fakeram_*", lambda name, cell: cell.startswith("fakeram_")),
    ("partitions", "cell mme_bank", lambda name, cell: cell == "mme_bank"),
    ("spares", "spare_*", lambda name, cell: name.startswith("spare_")),
    ("clock network", "clkbuf_*, clk_trunk_*, clk_tap*, clk_head_delay*, sram_clock_buffer*, cell ICG*",
     lambda name, cell: re.match(r"(clkbuf_|clk_trunk_|clk_tap\d|clk_head_delay\d|sram_clock_buffer\d)", name) is not None
     or cell.startswith("ICG")),
    ("queue", "u_queue.*", lambda name, cell: name.startswith("u_queue.")),
    ("RMW", "u_rmw.*", lambda name, cell: name.startswith("u_rmw.")),
    ("return buffer", "u_retbuf.*", lambda name, cell: name.startswith("u_retbuf.")),
    ("lanes", "lane_* (partition), u_issue.lane_* (top)",
     lambda name, cell: name.startswith(("lane_", "u_issue.lane_"))),
    ("head", "u_req_port*, u_desc_table, u_issue, u_return, u_cfg_*, u_core_reset_sync, *_rst_n_q*",
     lambda name, cell: re.match(r"(u_req_port\d|u_desc_table|u_issue|u_return|u_cfg_\w+|u_core_reset_sync)\.", name)
     is not None or re.match(r"(core|cfg)_rst_n_q\d", name) is not None),
    ("repair buffers", "rebuffer*, load_slew*, max_length*, hold*, input*, output*",
     lambda name, cell: re.fullmatch(r"(rebuffer|load_slew|max_length|hold|input|output)\d+", name) is not None),
    ("unnamed logic", "_N_, _N__N, remap*",
     lambda name, cell: re.fullmatch(r"_\d+_(_\d+)?|remap\d+", name) is not None),
    ("fill, tap, decap", "FILLER_*, TAP_*, PHY_EDGE_*",
     lambda name, cell: name.startswith(("FILLER_", "TAP_", "PHY_EDGE_"))),
    ("other", "anything else", lambda name, cell: True),
]

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Unusable(Exception):
    pass


# READING

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Unusable(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unusable(f"{path}: cannot read: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Unusable(f"{path}: no figures section")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unusable(f"{path}: figures missing: {', '.join(missing)}")
    return report.get("name", folder.name), figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Unusable(f"{path}: missing")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unusable(f"{path}: header is not {' '.join(COLUMNS)}")

    instances = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unusable(f"{path}: line {number} does not parse: {len(fields)} fields, not {len(COLUMNS)}")
        name, cell = fields[0], fields[1]
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Unusable(f"{path}: line {number} does not parse: '{line}'")
        # The timer can give a cell a slightly negative internal power, so the sign is not checked
        if not name or not cell or not all(math.isfinite(value) for value in values):
            raise Unusable(f"{path}: line {number} does not parse: '{line}'")
        # The timer adds the parts in single precision
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
            raise Unusable(f"{path}: line {number} does not parse: its parts do not add up to its total")
        if name in seen:
            raise Unusable(f"{path}: line {number}: instance {name} listed twice")
        seen.add(name)
        instances.append((name, cell, values))
    if not instances:
        raise Unusable(f"{path}: no instances")
    return instances


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        raise Unusable(f"{path}: missing")
    activity = {}
    for number, line in enumerate(path.read_text().split("\n"), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            raise Unusable(f"{path}: line {number} does not parse: '{line}'")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        raise Unusable(f"{path}: no activity")
    return activity


# BREAKDOWN

def group_instances(instances):
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name, _, _ in GROUPS}
    for name, cell, values in instances:
        group = next(group for group, _, rule in GROUPS if rule(name, cell))
        sums[group][0] += 1
        for index, value in enumerate(values):
            sums[group][index + 1] += value
    return sums


def sram_rates(instances, activity, path):
    rows = []
    for name, cell, values in instances:
        if not cell.startswith("fakeram_"):
            continue
        pins = {}
        for pin in ("ce_in", "clk"):
            if f"{name}.{pin}" not in activity:
                raise Unusable(f"{path}: no activity for {name}.{pin}")
            pins[pin] = activity[f"{name}.{pin}"]
        rows.append((name, values, pins["ce_in"], pins["clk"]))
    return sorted(rows)


# OUTPUT

def milliwatts(value):
    return f"{value * 1e3:.4f}"


def tables(level, folder, figures, sums, total, srams, clock):
    clock_rate = clock[0]
    period = 2e9 / clock_rate
    beyond = figures["power_mw"] - total * 1e3
    macros = sums["SRAMs"][0] + sums["partitions"][0]
    macro_rows = sums["SRAMs"][4] + sums["partitions"][4]

    figure_rows = [[name, f"{figures[name]:.4f}"] for name in FIGURES]
    figure_rows += [
        ["standard cells' own (power_mw - macro_power_mw)", f"{figures['power_mw'] - figures['macro_power_mw']:.4f}"],
        ["instances.tsv total", f"{total * 1e3:.4f}"],
        ["power_mw beyond instances.tsv", f"{beyond:.4f}"],
        ["macro_power_mw beyond instances.tsv", f"{figures['macro_power_mw'] - macro_rows * 1e3:.4f}"],
        [f"beyond instances.tsv per macro instance ({macros})", f"{beyond / macros:.4f}" if macros else "-"],
        ["workload clock period from clk's toggle rate, ns", f"{period:.4f}"],
    ]

    group_rows = []
    for group, rule, _ in GROUPS:
        count, internal, switching, leakage, power = sums[group]
        share = f"{100 * power / total:.1f}%" if total else "-"
        group_rows.append([group, rule, str(count), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                           milliwatts(power), share])
    grand = [sum(sums[group][index] for group in sums) for index in range(5)]
    group_rows.append(["all", "", str(grand[0])] + [milliwatts(value) for value in grand[1:]] + ["100.0%"])

    sram_rows = []
    for name, values, enable, sram_clock in srams:
        sram_rows.append([name, milliwatts(values[0]), milliwatts(values[1]), milliwatts(values[2]),
                          milliwatts(values[3]), f"{enable[1]:.4f}", f"{enable[0]:.4g}",
                          f"{enable[1] * clock_rate / 2:.4g}", f"{sram_clock[0]:.4g}",
                          f"{sram_clock[0] / clock_rate:.4f}"])

    return [
        (f"{level}: sign-off's power figures, mW", ["figure", "value"], figure_rows),
        (f"{level}: power by instance group, mW", ["group", "matched by", "instances", "internal", "switching",
                                                   "leakage", "total", "share"], group_rows),
        (f"{level}: SRAMs at the workload (enable rate = ce_in duty)",
         ["instance", "internal mW", "switching mW", "leakage mW", "total mW", "enable rate", "ce_in toggles/s",
          "enabled cycles/s", "clk toggles/s", "clk toggles per clock toggle"], sram_rows),
    ]


def plain(sections):
    lines = []
    for title, header, rows in sections:
        lines += ["", title]
        if not rows:
            lines.append("  none at this level")
            continue
        widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        for row in [header] + rows:
            lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def literal(word):
    # Names with stars, underscores or dots would read as markup
    try:
        float(word.rstrip("%"))
        return word
    except ValueError:
        return f"``{word}``" if re.search(r"[*_.]", word) else word


def rst(sections, folder):
    lines = [f".. Generated by scripts/power_breakdown.py from {folder}", ""]
    for title, header, rows in sections:
        lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + (rows or [["none at this level"] + [""] * (len(header) - 1)]):
            cells = [re.sub(r"[^\s,()]+", lambda match: literal(match.group(0)), str(cell)) for cell in row]
            lines.append(f"   * - {cells[0]}")
            lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="sign-off's output folder of one level")
    parser.add_argument("--rst", type=Path, help="also write the tables as reStructuredText to this file")
    args = parser.parse_args()

    try:
        if not args.folder.is_dir():
            raise Unusable(f"{args.folder}: missing")
        level, figures = read_report(args.folder)
        instances = read_instances(args.folder)
        activity = read_activity(args.folder)
        activity_path = args.folder / "activity" / "activity.tcl"
        if "clk" not in activity:
            raise Unusable(f"{activity_path}: no activity for the clk port")
        clock = activity["clk"]
        if clock[0] <= 0:
            raise Unusable(f"{activity_path}: the clk port does not toggle")
        srams = sram_rates(instances, activity, activity_path)

        # TOTALS
        # The table must hold the report's own power, and every instance must land in one group
        sums = group_instances(instances)
        total = sum(values[3] for _, _, values in instances)
        if total <= 0:
            raise Unusable(f"{args.folder / 'power' / 'instances.tsv'}: no power in the instance table")
        grouped = sum(entry[4] for entry in sums.values())
        reported = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
        if abs(grouped - total) > TOLERANCE * total:
            raise Unusable(f"groups add up to {grouped * 1e3:.4f} mW, the instance table to {total * 1e3:.4f} mW")
        if abs(reported - total * 1e3) > TOLERANCE * reported:
            raise Unusable(f"instance table totals {total * 1e3:.4f} mW, the report's internal, switching and "
                           f"leakage {reported:.4f} mW")
    except Unusable as error:
        print(f"POWER BREAKDOWN FAIL {error}", file=sys.stderr)
        sys.exit(1)

    sections = tables(level, args.folder, figures, sums, total, srams, clock)
    print(f"{level} from {args.folder}")
    print(plain(sections))
    if args.rst:
        args.rst.write_text(rst(sections, args.folder))
    print(f"\nPOWER BREAKDOWN PASS {level}: {len(instances)} instances, groups within "
          f"{100 * abs(grouped - total) / total:.4f}% of the table's {total * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
