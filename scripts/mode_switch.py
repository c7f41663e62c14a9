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


def arguments():
    parser = argparse.ArgumentParser(description="Shift mode read over the functional constraints, against shift alone")
    parser.add_argument("--level", choices=["mme", "mme_bank"], required=True)
    parser.add_argument("--stage", required=True, help="stage folder with LEVEL's database and SPEF files")
    parser.add_argument("--views", default=None, help="folder of the partition's timing views, for the top")
    parser.add_argument("--cells", required=True)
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
        "REPORT_DIR": str(report_dir),
        "CELLS_TCL": options.cells,
        "ODB": str(databases[0]),
        "SPEF_SLOW": str(stage / f"{options.level}_slow.spef"),
        "SPEF_FAST": str(stage / f"{options.level}_fast.spef"),
        "SDC": options.sdc,
        "THREADS": str(options.threads),
    })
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
def keyed(facts, kind, key_width):
    return {tuple(fields[1:1 + key_width]): fields[1 + key_width:] for fields in facts if fields[0] == kind}


def compare_values(label, stages, clean, numeric_columns, differences):
    for key in sorted(set(stages) | set(clean)):
        name = " ".join(key)
        if key not in clean:
            differences.append(f"{label} {name}: only over func ({' '.join(stages[key])})")
        elif key not in stages:
            differences.append(f"{label} {name}: only in clean shift ({' '.join(clean[key])})")
        else:
            for column, (left, right) in enumerate(zip(stages[key], clean[key])):
                if column in numeric_columns:
                    if abs(float(left) - float(right)) > SLACK_TOLERANCE_PS:
                        differences.append(f"{label} {name}: {left} over func, {right} in clean shift")
                elif left != right:
                    differences.append(f"{label} {name}: {left} over func, {right} in clean shift")


def main():
    options = arguments()
    options.sdc = options.sdc or str(ROOT / f"constraints/{options.level}.sdc")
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
    differences = []
    compare_values("clock", keyed(stages, "clock", 1), keyed(clean, "clock", 1), {0}, differences)
    compare_values("limit", keyed(stages, "limit", 2), keyed(clean, "limit", 2), {0, 1, 2}, differences)
    compare_values("scan_en net", keyed(stages, "tree_net", 1), keyed(clean, "tree_net", 1), {0, 1}, differences)
    compare_values("scan_en pin", keyed(stages, "tree_pin", 1), keyed(clean, "tree_pin", 1), {1, 2}, differences)
    compare_values("endpoint", keyed(stages, "endpoint", 4), keyed(clean, "endpoint", 4), {0}, differences)

    # SHIFT SLACK BY PATH GROUP
    stage_groups = keyed(stages, "group", 3)
    clean_groups = keyed(clean, "group", 3)
    print(f"{'check':6} {'corner':6} {'group':14} {'over func ps':>13} {'clean ps':>10}")
    for key in sorted(set(stage_groups) | set(clean_groups)):
        delay, corner, group = key
        left = stage_groups.get(key, ["-", ""])
        right = clean_groups.get(key, ["-", ""])
        mark = "" if left[0] == right[0] else "  differs"
        print(f"{'setup' if delay == 'max' else 'hold':6} {corner:6} {group:14} {left[0]:>13} {right[0]:>10}{mark}")
        if left[0] == "-" or right[0] == "-" or abs(float(left[0]) - float(right[0])) > SLACK_TOLERANCE_PS:
            differences.append(f"worst {delay} {corner} {group}: {left[0]} over func ({left[1]}), "
                               f"{right[0]} in clean shift ({right[1]})")
    for kind in ("limit", "tree_net", "endpoints"):
        counts = [sum(1 for fields in facts if fields[0] == kind) if kind != "endpoints"
                  else sum(int(fields[3]) for fields in facts if fields[0] == kind) for facts in (stages, clean)]
        print(f"{kind:9} over func {counts[0]:7}  clean {counts[1]:7}")

    (out / "differences.txt").write_text("".join(line + "\n" for line in differences))
    for line in differences[:40]:
        print(f"    {line}")
    if len(differences) > 40:
        print(f"    ... {len(differences) - 40} more in {out / 'differences.txt'}")
    print(f"{len(differences)} differences")
    print("MODE SWITCH FAIL" if differences else "MODE SWITCH PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
