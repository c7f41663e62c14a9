#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CHECK = {"slow": "max", "fast": "min"}
LEVELS = {"top": "mme", "bank": "mme_bank"}
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every partition copy")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--out", default=None)
    parser.add_argument("--top-stage", default=None)
    parser.add_argument("--bank-stage", default=None)
    parser.add_argument("--cells", default=None, help="cell lists of the set-up, default BUILD/setup/cells.tcl")
    parser.add_argument("--parasitics", choices=["signoff", "flow"], default="signoff",
                        help="sign-off's extraction of each level, or the stage's own SPEF files")
    parser.add_argument("--signoff-dir", default=None, help="sign-off's output, default BUILD/signoff")
    parser.add_argument("--top-signoff-dir", default=None, help="the top's sign-off folder, default SIGNOFF_DIR/mme")
    parser.add_argument("--bank-signoff-dir", default=None,
                        help="the partition's sign-off folder, default SIGNOFF_DIR/mme_bank")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/mme.sdc"))
    parser.add_argument("--tool", default="sta")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--core-period", default="", help="core clock period in ps, in place of the SDC's")
    return parser.parse_args()


def cell_libraries(cells_tcl):
    text = cells_tcl.read_text()
    found = {}
    for key in ("lib_ss", "lib_ff"):
        match = re.search(r"set setup\(%s\) \{([^}]*)\}" % key, text)
        found[key] = match.group(1).split() if match else []
    return found["lib_ss"] + found["lib_ff"]


# OpenSTA passes no edge through a clock gate whose enable is held at 1 under a when condition, which
# leaves the registers behind every gate untimed in shift. The copies drop that condition.
def write_library_copies(cells_tcl, liberty_dir):
    liberty_dir.mkdir(parents=True, exist_ok=True)
    for library in cell_libraries(cells_tcl):
        if "_SEQ_" not in library:
            continue
        source = Path(library)
        target = liberty_dir / source.name
        if target.exists() and target.stat().st_mtime >= source.stat().st_mtime:
            continue
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rt") as handle:
            text = handle.read()
        text = text.replace('when : "(ENA) + (!ENA * SE)";', "")
        with opener(target, "wt") as handle:
            handle.write(text)


def input_stamp(paths):
    return {path: (os.stat(path).st_size, os.stat(path).st_mtime) if os.path.exists(path) else None
            for path in paths}


# PARASITICS
# Sign-off extracts each level once and names the file by corner. There is no fallback from one source to
# the other. A missing file, or one extracted from another design, stops the session.
def spef_file(options, level, corner):
    design = LEVELS[level]
    if options.parasitics == "signoff":
        folder = options.top_signoff_dir if level == "top" else options.bank_signoff_dir
        return Path(folder) / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef"
    stage = options.top_stage if level == "top" else options.bank_stage
    return Path(stage) / f"{design}_{corner}.spef"


def spef_problem(path, design):
    if not path.is_file() or path.stat().st_size == 0:
        return f"{path} missing or empty"
    with open(path, errors="replace") as handle:
        for _, line in zip(range(40), handle):
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                if match.group(1) != design:
                    return f"{path} is the extraction of {match.group(1)}, not {design}"
                return None
    return f"{path} has no *DESIGN line in its header"


def run_session(options, mode, corner, out, liberty_dir):
    report_dir = out / f"{mode}_{corner}"
    report_dir.mkdir(parents=True, exist_ok=True)
    (report_dir / "summary.tsv").unlink(missing_ok=True)
    spef = {level: spef_file(options, level, corner) for level in LEVELS}
    problems = [problem for level in LEVELS if (problem := spef_problem(spef[level], LEVELS[level]))]
    if problems:
        return mode, corner, 0.0, {}, [f"{options.parasitics} parasitics: {problem}" for problem in problems]
    environment = dict(os.environ)
    environment.update({
        "CELLS_TCL": options.cells,
        "TOP_NETLIST": str(Path(options.top_stage) / "mme.v"),
        "BANK_NETLIST": str(Path(options.bank_stage) / "mme_bank.v"),
        "TOP_SPEF": str(spef["top"]),
        "BANK_SPEF": str(spef["bank"]),
        "SDC": options.sdc,
        "SIGNOFF_MODE": mode,
        "FLAT_CORNER": corner,
        "REPORT_DIR": str(report_dir),
        "LIBERTY_DIR": str(liberty_dir),
        "THREADS": str(options.threads),
        "FLAT_CORE_PERIOD": options.core_period,
    })
    watched = [environment[name] for name in ("TOP_NETLIST", "BANK_NETLIST", "TOP_SPEF", "BANK_SPEF")]
    before = input_stamp(watched)
    start = time.time()
    command = [options.tool, "-no_init", "-exit", str(ROOT / "scripts/flat_timing.tcl")]
    if options.tool == "sta":
        command.insert(1, "-no_splash")
    with open(report_dir / "sta.log", "w") as log:
        code = subprocess.call(command, env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    seconds = time.time() - start
    summary = {}
    failures = []
    summary_file = report_dir / "summary.tsv"
    if summary_file.exists():
        for line in summary_file.read_text().splitlines():
            key, _, value = line.partition("\t")
            if key == "failure":
                failures.append(value)
            else:
                summary[key] = value
    for key in summary:
        if key.startswith("period_") and f"reference_{key[len('period_'):-len('_ps')]}_ps" not in summary:
            failures.append(f"no budget reference for {key[len('period_'):-len('_ps')]}")
    if input_stamp(watched) != before:
        failures.append("an input changed during the run")
    if code != 0 and not failures:
        failures.append(f"{options.tool} stopped with code {code}, see {report_dir / 'sta.log'}")
    if summary.get("result") != "PASS" and not failures:
        failures.append("no result written")
    return mode, corner, seconds, summary, failures


def slack(summary, key):
    value = summary.get(key, "")
    return value.split("\t")[0] if value else "-"


def main():
    options = arguments()
    build = Path(options.build)
    options.top_stage = options.top_stage or str(build / "mme/eco")
    options.bank_stage = options.bank_stage or str(build / "mme_bank/eco")
    options.cells = options.cells or str(build / "setup/cells.tcl")
    options.signoff_dir = options.signoff_dir or str(build / "signoff")
    options.top_signoff_dir = options.top_signoff_dir or str(Path(options.signoff_dir) / "mme")
    options.bank_signoff_dir = options.bank_signoff_dir or str(Path(options.signoff_dir) / "mme_bank")
    out = Path(options.out or build / "checks/flat")
    liberty_dir = out / "liberty"
    write_library_copies(Path(options.cells), liberty_dir)

    # One session a mode and corner, so that no corner's clock latency leaks into another's
    sessions = [(mode, corner) for mode, corner in SESSIONS if mode in options.modes and corner in options.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(sessions)) as pool:
        results = list(pool.map(lambda session: run_session(options, *session, out, liberty_dir), sessions))

    # SUMMARY
    print(f"{'mode':6} {'corner':6} {'check':5} {'WNS ps':>8} {'TNS ps':>8} {'in top':>8} {'top>bank':>9} "
          f"{'bank>top':>9} {'in bank':>8} {'loop':>8} {'ports':>8} {'time s':>7}  result")
    failed = False
    for mode, corner, seconds, summary, failures in results:
        check = CHECK[corner]
        inside = [float(slack(summary, f"inside_u_bank{n}")) for n in range(8)
                  if slack(summary, f"inside_u_bank{n}") not in ("-", "none")]
        loops = [float(slack(summary, f"loop_u_bank{n}")) for n in range(8)
                 if slack(summary, f"loop_u_bank{n}") not in ("-", "none")]
        print(f"{mode:6} {corner:6} {'setup' if check == 'max' else 'hold':5} "
              f"{slack(summary, f'wns_{check}_ps'):>8} {slack(summary, f'tns_{check}_ps'):>8} "
              f"{slack(summary, 'top_to_top'):>8} "
              f"{slack(summary, 'boundary_top_to_bank'):>9} {slack(summary, 'boundary_bank_to_top'):>9} "
              f"{(f'{min(inside):.1f}' if inside else '-'):>8} {(f'{min(loops):.1f}' if loops else '-'):>8} "
              f"{slack(summary, f'port_wns_{check}_ps'):>8} {seconds:7.0f}  {'FAIL' if failures else 'PASS'}")
        for failure in failures:
            print(f"    {failure}")
        failed = failed or bool(failures)

    # PORT PATHS
    print("port paths")
    for mode, corner, seconds, summary, failures in results:
        check = CHECK[corner]
        worst = summary.get(f"port_wns_{check}_ps", "").split("\t")
        if len(worst) != 3:
            print(f"  {mode:6} {corner:6} not timed")
            continue
        print(f"  {mode:6} {corner:6} {worst[0]:>8} ps  TNS {summary.get(f'port_tns_{check}_ps', '-'):>8}  "
              f"{worst[1]} -> {worst[2]}")

    # Budget references, the top's own registers against every register linked flat
    print("budget references: the pin's clock arrival, the mean over the top's own registers, the mean over "
          "every register (ps)")
    for mode, corner, seconds, summary, failures in results:
        for clock in sorted(key[len("period_"):-len("_ps")] for key in summary if key.startswith("period_")):
            figures = summary.get(f"reference_{clock}_ps", "").split("\t")
            if len(figures) != 5:
                print(f"  {mode:6} {corner:6} {clock:8} not computed")
                continue
            pin, own, own_count, every, every_count = figures
            print(f"  {mode:6} {corner:6} {clock:8} {pin:>6}  {own:>6} ({own_count} registers)  "
                  f"{every:>6} ({every_count})  {summary.get(f'reference_{clock}')}")

    # What each session read, as its own summary records it
    print(f"parasitics: {options.parasitics}")
    for mode, corner, seconds, summary, failures in results:
        for level, design in LEVELS.items():
            print(f"  {mode:6} {corner:6} {design:9} {summary.get('spef_' + design, 'not read')}")
    print(f"reports: {out}/MODE_CORNER/")
    print("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
