#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCHES = {"mme_bank": ROOT / "tests/cases/idle_bank_tb.sv", "mme": ROOT / "tests/cases/idle_top_tb.sv"}
BENCH_TOPS = {"mme_bank": "idle_bank_tb", "mme": "idle_top_tb"}
POWER_SCRIPT = ROOT / "flow/idle_power.tcl"
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
SET_ORIGINS = {"vcd", "clock", "constant"}


class Failure(Exception):
    pass


def read_setup(folder):
    path = folder / "setup.json"
    if not path.exists():
        raise Failure(f"no set-up in {folder}")
    setup = json.loads(path.read_text())
    missing = [model for model in setup["models"] if not Path(model).exists()]
    if missing:
        raise Failure(f"cell models missing: {' '.join(missing)}")
    return setup


# Taps, fillers and decaps have no function and no model in the kit's Verilog
def physical_cells(folder, netlists):
    cells = set()
    for netlist in netlists:
        cells |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", netlist.read_text(), re.M))
    path = folder / "physical_cells.v"
    path.write_text("`timescale 1ns/1ps\n" + "".join(f"module {cell};\nendmodule\n" for cell in sorted(cells)))
    return path


# SIMULATION
def simulate(options, folder, setup, periods):
    netlists = ([options.bank_netlist] if options.level == "mme" else []) + [options.netlist]
    sources = [physical_cells(folder, netlists)] + [Path(model) for model in setup["models"]]
    sources += [options.macro_model] + netlists + [BENCHES[options.level]]
    (folder / "files.f").write_text("".join(f"{source}\n" for source in sources))
    vcd = folder / "idle.vcd"
    vcd.unlink(missing_ok=True)
    command = [options.sim_run, "--gates", str(folder / "files.f"), BENCH_TOPS[options.level],
               f"+vcd={vcd}", f"+idle_cycles={options.idle_cycles}"]
    command += [f"+{clock}_ns={period:g}" for clock, period in periods.items()]
    log = folder / "sim.log"
    with log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                  env=dict(os.environ, THREADS=str(options.threads)),
                                  timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation timed out after {options.timeout} s, see {log}")
    text = log.read_text()
    errors = re.findall(r"^ERROR .*$", text, re.M)
    if code != 0 or "IDLE BENCH PASS" not in text or errors:
        raise Failure(f"simulation exit {code}, {'; '.join(errors[:3]) or 'no pass line'}, see {log}")
    window = re.search(r"^idle window: (\d+) (?:clk )?cycles of ([\d.]+) ns from ([\d.]+) ns to ([\d.]+) ns", text,
                       re.M)
    if not window or int(window.group(1)) != options.idle_cycles or not vcd.exists():
        raise Failure(f"no idle window of {options.idle_cycles} cycles or no VCD, see {log}")
    bench = {"cycles": int(window.group(1)), "period_ns": float(window.group(2)),
             "start_ns": float(window.group(3)), "end_ns": float(window.group(4))}
    if options.level == "mme":
        configured = re.search(r"^configuration: (\d+) of (\d+) descriptors taken.* done at ([\d.]+) ns", text, re.M)
        still = re.search(r"^partition outputs: (\d+) bits of (\d+) partitions, (\d+) changes in the window", text,
                          re.M)
        if not configured or not still or int(still.group(3)) != 0:
            raise Failure(f"no configuration line or partition outputs moved, see {log}")
        bench.update(descriptors=int(configured.group(1)), configured_ns=float(configured.group(3)),
                     partition_output_bits=int(still.group(1)) * int(still.group(2)))
    return vcd, bench


# The bench runs the clocks at the constraints' periods, which are in the libraries' picoseconds
def clock_periods(options):
    periods = {}
    for name, period in re.findall(r"^create_clock -name (\S+) -period ([\d.]+) ", options.sdc.read_text(), re.M):
        periods[name] = float(period) / 1000.0
    wanted = ["cfg_clk", "clk"] if options.level == "mme" else ["clk"]
    if sorted(periods) != wanted:
        raise Failure(f"{options.sdc} defines clocks {sorted(periods)}, not {wanted}")
    return periods


# The ECO stage's constraints name the slow corner's library for the port drivers. Its typical twin is read.
def typical_sdc(options, folder):
    text = options.sdc.read_text()
    typical, count = re.subn(r"(-library \S+)_SS_nldm_", r"\1_TT_nldm_", text)
    path = folder / f"{options.level}_func_typical.sdc"
    path.write_text(typical)
    return path, count


# POWER ENGINE
def run_power(options, folder, vcd, sdc):
    environment = dict(os.environ, IDLE_LEVEL=options.level, IDLE_REPORT_DIR=str(folder),
                       IDLE_CELLS=str(options.setup / "cells.tcl"), IDLE_NETLIST=str(options.netlist),
                       IDLE_SDC=str(sdc), IDLE_SPEF=str(options.spef), IDLE_VCD=str(vcd),
                       IDLE_SCOPE=f"{BENCH_TOPS[options.level]}/dut", THREADS=str(options.threads))
    if options.level == "mme":
        environment["IDLE_VIEW"] = str(options.view)
    for name in ("power.rpt", "srams.rpt", "partitions.rpt", "annotation.rpt", "parasitics.rpt"):
        (folder / name).unlink(missing_ok=True)
    command = [options.tool, "-no_init", "-no_splash", "-threads", str(options.threads), "-exit", str(POWER_SCRIPT)]
    log = folder / "power.log"
    with log.open("w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder, env=environment,
                                  timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"power engine timed out after {options.timeout} s, see {log}")
    text = log.read_text()
    failed = re.findall(r"^IDLE FAIL (.*)$", text, re.M)
    if code != 0 or failed or not re.search(r"^IDLE done$", text, re.M):
        raise Failure(f"power engine exit {code}, {'; '.join(failed) or 'not finished'}, see {log}")

    # Every line is one of the script's own, the count of annotated pins, or a warning. A warning that something
    # was not found or was ignored fails the run, since the figure would then rest on less than its inputs.
    origins = {}
    facts = {"warnings": 0}
    for line in text.splitlines():
        if match := re.fullmatch(r"IDLE pins (\w+) (\d+)", line):
            origins[match.group(1)] = int(match.group(2))
        elif match := re.fullmatch(r"IDLE srams (\d+) clocked (\d+)", line):
            facts["srams"] = int(match.group(1))
            facts["srams_clocked"] = int(match.group(2))
        elif match := re.fullmatch(r"IDLE registers (\d+) clocked (\d+)", line):
            facts["registers"] = int(match.group(1))
            facts["registers_clocked"] = int(match.group(2))
        elif line == "IDLE done" or re.fullmatch(r"Annotated \d+ pin activities\.", line):
            pass
        elif re.match(r"Warning\b", line):
            if re.search(r"not found|unknown|ignored", line, re.I):
                raise Failure(f"power engine: {line}")
            facts["warnings"] += 1
        else:
            raise Failure(f"unparsed line in {log}: {line}")
    view_pins = origins.pop("view_nets", None)
    if view_pins is None or "srams" not in facts or "registers" not in facts or not origins:
        raise Failure(f"no pin counts or SRAM count in {log}")
    return origins, view_pins, facts


# PINS THAT MOVE
# Cell pins in the VCD, and those whose value changes in the window. The VCD has one scope per cell under the
# design, with a variable per pin, and opens with every value at the window's start.
def moving_pins(vcd, depth):
    variables = {}
    scope = []
    with vcd.open() as handle:
        for line in handle:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var") and len(scope) == depth + 1:
                parts = line.split()
                bits = [parts[4]]
                if match := re.fullmatch(r"\[(\d+):(\d+)\]", parts[5]):
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{parts[4]}[{bit}]" for bit in range(high, low + step, step)]
                variables.setdefault(parts[3], []).append((scope[-1], bits))
            elif line.startswith("$enddefinitions"):
                break
        last = {}
        moved = {}
        for line in handle:
            if line[0] in "01xzXZ":
                code = line[1:].strip()
                value = line[0].lower()
            elif line[0] == "b":
                value, code = line[1:].split()
                value = value.lower()
            else:
                continue
            if code not in variables:
                continue
            width = len(variables[code][0][1])
            value = value.rjust(width, value[0] if value[0] in "xz" else "0")
            if code in last:
                changed = moved.setdefault(code, set())
                changed.update(index for index, (old, new) in enumerate(zip(last[code], value)) if old != new)
            last[code] = value
    dumped = {f"{instance}/{bit}" for uses in variables.values() for instance, bits in uses for bit in bits}
    pins = set()
    for code, changed in moved.items():
        for instance, bits in variables[code]:
            pins.update(f"{instance}/{bits[index]}" for index in changed if index < len(bits))
    return dumped, pins


# REPORTS
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]\d+)?"


def parse_power(path):
    groups = {}
    for line in path.read_text().splitlines():
        if not line.strip() or re.fullmatch(r"-+", line.strip()):
            continue
        if re.fullmatch(r"\s*Group\s+Internal\s+Switching\s+Leakage\s+Total", line) or \
                re.fullmatch(r"\s*Power\s+Power\s+Power\s+Power \(Watts\)", line):
            continue
        if match := re.fullmatch(rf"(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%", line):
            groups[match.group(1)] = [float(match.group(k)) * 1e3 for k in range(2, 6)]
        elif re.fullmatch(rf"\s+{NUMBER}%\s+{NUMBER}%\s+{NUMBER}%", line):
            continue
        else:
            raise Failure(f"unparsed line in {path}: {line}")
    if sorted(groups) != sorted(GROUPS + ["Total"]):
        raise Failure(f"{path} has groups {sorted(groups)}")
    return groups


def parse_instances(path):
    instances = {}
    for line in path.read_text().splitlines():
        if not line.strip() or re.fullmatch(r"-+", line.strip()):
            continue
        if re.fullmatch(r"\s*Internal\s+Switching\s+Leakage\s+Total", line) or \
                re.fullmatch(r"\s*Power\s+Power\s+Power\s+Power \(Watts\)", line):
            continue
        if match := re.fullmatch(rf"\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)", line):
            instances[match.group(5)] = [float(match.group(k)) * 1e3 for k in range(1, 5)]
        else:
            raise Failure(f"unparsed line in {path}: {line}")
    return instances


def parse_annotation(path):
    counts = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.strip() == "Unannotated pins:" or re.fullmatch(r"\s+\S+", line):
            continue
        if match := re.fullmatch(r"(\w+)\s+(\d+)", line.strip()):
            counts[match.group(1)] = int(match.group(2))
        else:
            raise Failure(f"unparsed line in {path}: {line}")
    if "unannotated" not in counts:
        raise Failure(f"{path} gives no count of unannotated pins")
    counts.setdefault("vcd", 0)
    return counts


def parse_parasitics(path):
    text = path.read_text()
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not unannotated or not partial:
        raise Failure(f"unparsed parasitic annotation in {path}")
    return int(unannotated.group(1)), int(partial.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(BENCHES), required=True)
    parser.add_argument("--setup", type=Path, required=True, help="the build's set-up folder (cells.tcl, setup.json)")
    parser.add_argument("--netlist", type=Path, required=True, help="the level's final netlist")
    parser.add_argument("--bank-netlist", type=Path, help="the partition's final netlist, simulated inside the top")
    parser.add_argument("--view", type=Path, help="the partition's typical timing view, for the top")
    parser.add_argument("--bank-summary", type=Path, help="the partition's idle figure, for the top's total")
    parser.add_argument("--sdc", type=Path, required=True, help="the level's final constraints, functional mode")
    parser.add_argument("--spef", type=Path, required=True, help="sign-off's typical extraction of the level")
    parser.add_argument("--macro-model", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--idle-cycles", type=int, default=2000)
    parser.add_argument("--max-unset", type=float, default=1.0, help="percent of pins without activity")
    parser.add_argument("--sram-mw", type=float, default=3.0, help="the specification's budget per SRAM")
    parser.add_argument("--sim-run", default="tools/sim_run.sh", help="the simulator's run script")
    parser.add_argument("--tool", default="sta", help="the power engine")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    # The power engine runs in the output folder
    for name in ("setup", "netlist", "bank_netlist", "view", "bank_summary", "sdc", "spef", "macro_model", "out"):
        if getattr(options, name) is not None:
            setattr(options, name, getattr(options, name).absolute())

    folder = options.out / options.level
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "summary.json").unlink(missing_ok=True)
    start = time.time()
    try:
        summary = measure(options, folder)
    except Failure as failure:
        print(f"idle power of {options.level}: {failure}")
        print("IDLE POWER FAIL")
        return 1
    summary["run_s"] = round(time.time() - start)
    summary["scripts"] = scripts_version()
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    report = write_report(summary, folder / "idle_power.rpt")
    print(report, end="")
    return 0


# The commit of this check's files, marked where they differ from it
def scripts_version():
    files = [str(path.relative_to(ROOT)) for path in [Path(__file__).resolve(), POWER_SCRIPT, *BENCHES.values()]]
    commit = subprocess.run(["git", "describe", "--always"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", *files], cwd=ROOT, capture_output=True,
                             text=True).stdout.strip()
    return (commit or "no commit") + (" with uncommitted changes" if changed else "")


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def measure(options, folder):
    needed = {"netlist": options.netlist, "SDC": options.sdc, "SPEF": options.spef,
              "SRAM model": options.macro_model, "set-up": options.setup / "cells.tcl"}
    if options.level == "mme":
        needed.update({"partition netlist": options.bank_netlist, "partition view": options.view,
                       "partition figure": options.bank_summary})
    missing = [f"{what} {path}" for what, path in needed.items() if path is None or not path.exists()]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")
    setup = read_setup(options.setup)

    periods = clock_periods(options)
    started = time.time()
    vcd, bench = simulate(options, folder, setup, periods)
    simulation_s = time.time() - started
    sdc, renamed = typical_sdc(options, folder)
    started = time.time()
    origins, view_pins, facts = run_power(options, folder, vcd, sdc)
    power_s = time.time() - started

    # ACTIVITY
    # A pin without activity from the VCD, a clock or a constant is exact only where the engine gives it no
    # transitions and the VCD holds it still. Any other counts against the limit.
    pins = sum(origins.values())
    unset_pins = []
    for line in (folder / "unset_pins.txt").read_text().splitlines():
        if not (match := re.fullmatch(rf"(\S+) (\w+) ({NUMBER}) (view|other)", line)):
            raise Failure(f"unparsed line in {folder}/unset_pins.txt: {line}")
        unset_pins.append((match.group(1), float(match.group(3)), match.group(4)))
    if len(unset_pins) != sum(count for origin, count in origins.items() if origin not in SET_ORIGINS):
        raise Failure(f"{folder}/unset_pins.txt does not hold the pins that the power engine counted")
    dumped, moving = moving_pins(vcd, 2)
    lost = [pin for pin, density, _ in unset_pins if density != 0 or pin in moving or pin not in dumped]
    unset_view = sum(1 for _, _, place in unset_pins if place == "view")
    counts = parse_annotation(folder / "annotation.rpt")
    unannotated = counts["unannotated"]
    annotated_share = 100.0 * unannotated / max(1, counts["vcd"] + unannotated)
    unset_share = 100.0 * len(unset_pins) / max(1, pins)
    lost_share = 100.0 * len(lost) / max(1, pins)
    if lost_share > options.max_unset or annotated_share > options.max_unset:
        first = f" (first {' '.join(lost[:3])})" if lost else ""
        raise Failure(f"{len(lost)} of {pins} pins ({lost_share:.2f}%) have activity from neither the VCD, a clock nor "
                      f"a constant and are not held at zero{first}, and the engine found {unannotated} "
                      f"({annotated_share:.2f}%) not in the VCD; the limit is {options.max_unset}%")
    if view_pins and options.level != "mme":
        raise Failure(f"{view_pins} pins on nets of partition views in {options.level}")
    parasitics = parse_parasitics(folder / "parasitics.rpt")

    # POWER
    groups = parse_power(folder / "power.rpt")
    srams = parse_instances(folder / "srams.rpt") if facts["srams"] else {}
    if len(srams) != facts["srams"]:
        raise Failure(f"{len(srams)} SRAMs in srams.rpt, {facts['srams']} in the design")
    sram_total = [sum(values[k] for values in srams.values()) for k in range(4)]
    summary = {
        "level": options.level, "netlist": str(options.netlist), "sdc": str(options.sdc), "spef": str(options.spef),
        "sha256": {"netlist": digest(options.netlist), "sdc": digest(options.sdc), "spef": digest(options.spef)},
        "sdc_libraries_renamed": renamed, "bench": bench, "pins": pins, "origins": origins,
        "unset": len(unset_pins), "unset_share_pct": round(unset_share, 3), "unset_view": unset_view,
        "lost": len(lost), "lost_share_pct": round(lost_share, 3), "moving_pins": len(moving),
        "dumped_pins": len(dumped),
        "unannotated": unannotated, "view_pins": view_pins,
        "max_unset_pct": options.max_unset, "parasitics_unannotated_drivers": parasitics[0],
        "warnings": facts.get("warnings", 0), "groups_mw": groups, "srams": len(srams), "srams_mw": sram_total,
        "srams_clocked": facts["srams_clocked"], "registers": facts["registers"],
        "registers_clocked": facts["registers_clocked"], "periods_ns": periods,
        "sram_budget_mw": options.sram_mw, "simulation_s": round(simulation_s), "power_s": round(power_s),
        "total_mw": groups["Total"][3], "total_with_budget_mw": groups["Total"][3] + options.sram_mw * len(srams),
    }

    # TOP
    # The partitions' copies count zero here, and the partition's own idle figure is added for each
    if options.level == "mme":
        partitions = parse_instances(folder / "partitions.rpt")
        if not partitions or any(abs(value) > 0 for values in partitions.values() for value in values):
            raise Failure(f"partition views in {folder}/partitions.rpt do not count zero")
        bank = json.loads(options.bank_summary.read_text())
        if bank.get("level") != "mme_bank" or bank.get("netlist") != str(options.bank_netlist):
            raise Failure(f"{options.bank_summary} is no idle figure of {options.bank_netlist}")
        copies = len(partitions)
        summary.update(partitions=copies, partition_mw=bank["total_mw"], partition_srams=bank["srams"],
                       partition_with_budget_mw=bank["total_with_budget_mw"],
                       top_total_mw=groups["Total"][3] + copies * bank["total_mw"],
                       top_total_with_budget_mw=groups["Total"][3] + copies * bank["total_with_budget_mw"])
    return summary


def write_report(summary, path):
    bench = summary["bench"]
    origins = ", ".join(f"{origin} {count}" for origin, count in sorted(summary["origins"].items()))
    lines = [f"Idle power of {summary['level']}, typical corner, scripts at {summary['scripts']}", ""]
    sha = summary["sha256"]
    lines.append(f"netlist     {summary['netlist']} (sha256 {sha['netlist']})")
    lines.append(f"constraints {summary['sdc']} (sha256 {sha['sdc']}), functional mode, port drivers of "
                 f"{summary['sdc_libraries_renamed']} ports read at the typical corner")
    lines.append(f"parasitics  {summary['spef']} (sha256 {sha['spef']})")
    if summary["level"] == "mme":
        lines.append(f"stimulus    {bench['descriptors']} descriptors loaded by the ring, done at "
                     f"{bench['configured_ns']:.3f} ns, then no request and a quiet ring")
    else:
        lines.append("stimulus    after the reset, no lane valid and no take")
    clocks = ", ".join(f"{name} {period:g} ns" for name, period in summary["periods_ns"].items())
    lines.append(f"window      {bench['cycles']} clk cycles, {bench['start_ns']:.3f} to {bench['end_ns']:.3f} ns, "
                 f"with {clocks}")
    lines.append(f"activity    {summary['pins']} pins by origin in the power engine: {origins}; "
                 f"{summary['unannotated']} not in the VCD")
    lines.append(f"            {summary['unset']} ({summary['unset_share_pct']:.2f}%) without activity, "
                 f"{summary['unset_view']} of them on nets from the partitions' outputs; {summary['lost']} "
                 f"({summary['lost_share_pct']:.2f}%) of them not at zero in the engine or not still in the window "
                 f"(limit {summary['max_unset_pct']:g}%)")
    if summary["level"] == "mme":
        lines.append(f"            the bench saw none of the partitions' {bench['partition_output_bits']} output bits "
                     "move")
    lines.append(f"clocks      {summary['registers_clocked']} of {summary['registers']} flip-flops and "
                 f"{summary['srams_clocked']} of {summary['srams']} SRAMs see a clock edge in the window")
    lines.append(f"run         simulation {summary['simulation_s']} s, power engine {summary['power_s']} s")
    lines.append("")
    lines.append(f"{'group':<16}{'internal':>10}{'switching':>11}{'leakage':>10}{'total mW':>10}")
    for group in GROUPS + ["Total"]:
        values = summary["groups_mw"][group]
        lines.append(f"{group.lower():<16}" + "".join(f"{value:>{width}.3f}" for value, width in
                                                       zip(values, (10, 11, 10, 10))))
    if summary["srams"]:
        other = [total - sram for total, sram in zip(summary["groups_mw"]["Total"], summary["srams_mw"])]
        lines.append(f"{'SRAMs (' + str(summary['srams']) + ')':<16}" + "".join(
            f"{value:>{width}.3f}" for value, width in zip(summary["srams_mw"], (10, 11, 10, 10))))
        lines.append(f"{'other cells':<16}" + "".join(
            f"{value:>{width}.3f}" for value, width in zip(other, (10, 11, 10, 10))))
    lines.append("")
    budget = summary["sram_budget_mw"]
    figures = []
    if summary["level"] == "mme":
        copies = summary["partitions"]
        srams = copies * summary["partition_srams"]
        figures.append(("top own cells, partitions at zero", summary["total_mw"]))
        figures.append(("partition idle figure, without the SRAM budget", summary["partition_mw"]))
        figures.append((f"partition idle figure, with {summary['partition_srams']} x {budget:g} mW",
                        summary["partition_with_budget_mw"]))
        figures.append((f"top total, own + {copies} x partition, without", summary["top_total_mw"]))
        figures.append((f"top total, own + {copies} x partition, with {srams} x {budget:g} mW",
                        summary["top_total_with_budget_mw"]))
    else:
        figures.append(("partition idle figure, without the SRAM budget", summary["total_mw"]))
        figures.append((f"partition idle figure, with {summary['srams']} x {budget:g} mW",
                        summary["total_with_budget_mw"]))
    for label, value in figures:
        lines.append(f"{label:<52}{value:>9.3f} mW")
    lines.append("IDLE POWER PASS")
    text = "\n".join(lines) + "\n"
    path.write_text(text)
    return text


if __name__ == "__main__":
    sys.exit(main())
