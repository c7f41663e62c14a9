#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STATES = ("stages", "clean")
SLACK_TOLERANCE_PS = 0.05
WORST_SHOWN = 8


def arguments():
    parser = argparse.ArgumentParser(description="Shift mode read over the functional constraints, against shift alone")
    parser.add_argument("--level", choices=["mme", "mme_bank"], required=True)
    parser.add_argument("--stage", required=True, help="stage folder with LEVEL's database and, for eco, SPEF")
    parser.add_argument("--sequence", choices=["cts", "eco"], default="eco",
                        help="the stage whose reading is repeated: cts on placement estimates, eco on SPEF")
    parser.add_argument("--views", default=None, help="folder of the partition's timing views, for the top")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--config", default=None, help="the level's flow settings, default flow/config_LEVEL.tcl")
    parser.add_argument("--sdc", default=None)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True, help="the program that runs the layout stages")
    parser.add_argument("--threads", type=int, default=1)
    return parser.parse_args()


def run_state(options, state, out):
    report_dir = out / state
    report_dir.mkdir(parents=True, exist_ok=True)
    (report_dir / "facts.tsv").unlink(missing_ok=True)
    stage = Path(options.stage)
    databases = sorted(stage.glob("*.odb"))
    if len(databases) != 1:
        return state, 0.0, [], [f"{stage} holds {len(databases)} databases, not one"]
    environment = dict(os.environ)
    environment.pop("SIGNOFF_MODE", None)
    environment.update({
        "LEVEL": options.level,
        "CONSTRAINT_STATE": state,
        "STAGE_SEQUENCE": options.sequence,
        "REPORT_DIR": str(report_dir),
        "CELLS_TCL": options.cells,
        "CONFIG": options.config,
        "ODB": str(databases[0]),
        "SDC": options.sdc,
        "THREADS": str(options.threads),
    })
    if options.sequence == "eco":
        environment["SPEF_SLOW"] = str(stage / f"{options.level}_slow.spef")
        environment["SPEF_FAST"] = str(stage / f"{options.level}_fast.spef")
    if options.level == "mme":
        views = Path(options.views)
        environment["BLOCK_LIB_SLOW"] = str(views / "mme_bank_slow.lib")
        environment["BLOCK_LIB_FAST"] = str(views / "mme_bank_fast.lib")
    start = time.time()
    with open(report_dir / "session.log", "w") as log:
        code = subprocess.call([options.tool, "-no_init", "-exit", str(ROOT / "scripts/mode_switch.tcl")],
                               env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    seconds = time.time() - start
    facts = []
    facts_file = report_dir / "facts.tsv"
    if facts_file.exists():
        facts = [line.split("\t") for line in facts_file.read_text().splitlines()]
    failures = [fields[1] for fields in facts if fields[0] == "failure"]
    if code != 0 and not failures:
        failures.append(f"session stopped with code {code}, see {report_dir / 'session.log'}")
    if ["result", "PASS"] not in facts and not failures:
        failures.append("no result written")
    return state, seconds, facts, failures


# COMPARISON
# Each difference is kept with the lower slack of the two readings, so the worst can be shown first
def keyed(facts, kind, key_width):
    return {tuple(fields[1:1 + key_width]): fields[1 + key_width:] for fields in facts if fields[0] == kind}


def compare_values(label, stages, clean, numeric_columns, differences, slack_column=None):
    for key in sorted(set(stages) | set(clean)):
        name = " ".join(key)
        slacks = [float(values[slack_column]) for values in (stages.get(key), clean.get(key))
                  if values is not None and slack_column is not None]
        order = min(slacks) if slacks else float("-inf")
        if key not in clean:
            differences.append((order, f"{label} {name}: only over func ({' '.join(stages[key])})"))
        elif key not in stages:
            differences.append((order, f"{label} {name}: only in clean shift ({' '.join(clean[key])})"))
        else:
            for column, (left, right) in enumerate(zip(stages[key], clean[key])):
                if column in numeric_columns:
                    differs = abs(float(left) - float(right)) > SLACK_TOLERANCE_PS
                else:
                    differs = left != right
                if differs:
                    differences.append((order, f"{label} {name}: {left} over func, {right} in clean shift"))
                    break


def count(facts, kind, *key):
    return sum(1 for fields in facts if fields[0] == kind and tuple(fields[1:1 + len(key)]) == key)


def main():
    options = arguments()
    options.sdc = options.sdc or str(ROOT / f"constraints/{options.level}.sdc")
    options.config = options.config or str(ROOT / f"flow/config_{options.level}.tcl")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(STATES)) as pool:
        results = {state: result for state, *result in pool.map(lambda state: run_state(options, state, out), STATES)}

    failed = False
    for state in STATES:
        seconds, facts, failures = results[state]
        print(f"{options.level} {state:7} {seconds:5.0f} s  {'FAIL' if failures else 'ran'}")
        for failure in failures:
            print(f"    {failure}")
        failed = failed or bool(failures)
    if failed:
        print("MODE SWITCH FAIL (a session did not run)")
        return 1

    stages = results["stages"][1]
    clean = results["clean"][1]
    margins = {fields[1] for facts in (stages, clean) for fields in facts if fields[0] == "hold_margin"}
    if len(margins) != 1:
        print(f"MODE SWITCH FAIL (hold margins read: {sorted(margins)})")
        return 1
    margin = margins.pop()
    parasitics = "placement estimates" if options.sequence == "cts" else "the stage's SPEF"
    print(f"{options.sequence} stage's reading on {parasitics}, shift hold margin {margin} ps")

    # WHAT THE STAGES ACT ON
    # Limit violators and the scan_en tree are repaired by the ECO stage, hold under the margin by the
    # clock tree stage
    acted = []
    compare_values("limit", keyed(stages, "limit", 2), keyed(clean, "limit", 2), {0, 1, 2}, acted)
    compare_values("scan_en net", keyed(stages, "tree_net", 1), keyed(clean, "tree_net", 1), {0, 1}, acted)
    compare_values("scan_en pin", keyed(stages, "tree_pin", 1), keyed(clean, "tree_pin", 1), {1, 2}, acted)
    compare_values(f"hold under {margin} ps", keyed(stages, "under_margin", 2), keyed(clean, "under_margin", 2),
                   {0}, acted, slack_column=0)
    rows = [("limit violators", ("limit",)), ("scan_en tree nets", ("tree_net",)),
            ("scan_en tree pins", ("tree_pin",))]
    rows += [(f"hold under {margin} ps, {corner}", ("under_margin", corner)) for corner in ("slow", "fast")]
    print(f"{'acted on by the stages':28} {'over func':>10} {'clean':>10}")
    for label, key in rows:
        print(f"{label:28} {count(stages, *key):10} {count(clean, *key):10}")
    for reading, facts in (("over func", stages), ("clean", clean)):
        under = sorted((float(fields[3]), fields[1], fields[2]) for fields in facts if fields[0] == "under_margin")
        for slack, corner, endpoint in under[:WORST_SHOWN]:
            print(f"    {reading:9} {corner:4} {slack:8.2f} ps  {endpoint}")
    acted.sort()
    for _, line in acted[:40]:
        print(f"    {line}")
    if len(acted) > 40:
        print(f"    ... {len(acted) - 40} more in {out / 'differences.txt'}")
    print(f"{len(acted)} differences the stages act on")

    # DIFFERENCES NO STAGE ACTS ON
    # A hold endpoint under the margin in either reading is judged above, not listed again here
    clocks = []
    compare_values("clock", keyed(stages, "clock", 1), keyed(clean, "clock", 1), {0}, clocks)
    judged = set(keyed(stages, "under_margin", 2)) | set(keyed(clean, "under_margin", 2))
    by_check = {}
    for delay, check in (("max", "setup"), ("min", "hold")):
        by_check[check] = []
        stage_ends, clean_ends = [{key: value for key, value in keyed(facts, "endpoint", 4).items()
                                   if key[0] == delay and (delay == "max" or (key[1], key[3]) not in judged)}
                                  for facts in (stages, clean)]
        compare_values("endpoint", stage_ends, clean_ends, {0}, by_check[check], slack_column=0)
        by_check[check].sort()
    others = clocks + by_check["setup"] + by_check["hold"]
    stage_groups = keyed(stages, "group", 3)
    clean_groups = keyed(clean, "group", 3)
    print(f"{'check':6} {'corner':6} {'group':14} {'over func ps':>13} {'clean ps':>10}")
    for key in sorted(set(stage_groups) | set(clean_groups)):
        delay, corner, group = key
        left = stage_groups.get(key, ["-", ""])
        right = clean_groups.get(key, ["-", ""])
        mark = "" if left[0] == right[0] else "  differs"
        print(f"{'setup' if delay == 'max' else 'hold':6} {corner:6} {group:14} {left[0]:>13} {right[0]:>10}{mark}")
    print(f"{len(others)} differences no stage acts on: {len(clocks)} clocks, {len(by_check['setup'])} setup "
          f"and {len(by_check['hold'])} hold endpoints")
    for _, line in clocks + by_check["setup"][:WORST_SHOWN // 2] + by_check["hold"][:WORST_SHOWN // 2]:
        print(f"    {line}")

    (out / "differences.txt").write_text(
        "# acted on by the stages\n" + "".join(line + "\n" for _, line in acted)
        + "# no stage acts on\n" + "".join(line + "\n" for _, line in others))
    print("MODE SWITCH FAIL" if acted else "MODE SWITCH PASS")
    return 1 if acted else 0


if __name__ == "__main__":
    sys.exit(main())
