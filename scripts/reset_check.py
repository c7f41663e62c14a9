#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

BENCH = Path("tests/cases/reset_check_tb.sv")
BENCH_TOP = "reset_check_tb"
MEMORIES = 32

# RESET SEQUENCES
# Lengths in cycles of each domain's own clock. At power-up the core reset must be held until four cfg_clk
# and four clk cycles after the configuration reset was asserted (the integration notes).
SEQUENCES = [
    ("both_long", {"core_reset_cycles": 16, "cfg_reset_cycles": 8, "cfg_reset_start": 0}),
    ("both_shortest", {"core_reset_cycles": 4, "cfg_reset_cycles": 4, "cfg_reset_start": 0}),
    ("cfg_short_then_core", {"core_reset_cycles": 16, "cfg_reset_cycles": 1, "cfg_reset_start": 0}),
    ("cfg_inside_core", {"core_reset_cycles": 16, "cfg_reset_cycles": 4, "cfg_reset_start": 2}),
    ("cfg_with_core_shortest", {"core_reset_cycles": 12, "cfg_reset_cycles": 4, "cfg_reset_start": 0}),
]

# Outside the power-up rule: the core leaves reset before the configuration reset reaches the crossing, so a
# request flop that was never reset can write the table. The check must show it.
OUT_OF_ORDER = ("cfg_late_core_first", {"core_reset_cycles": 6, "cfg_reset_cycles": 4, "cfg_reset_start": 2})

# The return head's valid register loses its reset in this copy
REMOVED_RESET = ("rtl/mme_return.sv", "        valid_q <= 1'b0;\n", "        valid_q <= valid_q;\n")


def design_files(level):
    return json.loads(Path(f"designs/{level}.json").read_text())["files"]


def rtl_probes():
    lines = [
        'localparam string PROBE_VIEW = "rtl";',
        'localparam string PROBE_DESC_WRITE = "u_cfg_cdc.desc_write";',
        "wire probe_desc_write = dut.u_cfg_cdc.desc_write;",
        f"wire [{MEMORIES - 1}:0] probe_desc_valid;",
        f"for (genvar m = 0; m < {MEMORIES}; m++) begin : g_probe",
        "  assign probe_desc_valid[m] = dut.u_desc_table.g_entry[m].valid_q;",
        "end",
    ]
    return "\n".join(lines) + "\n"


# Synthesis keeps register names, so each valid bit is found by its flip-flop; the write strobe is a
# plain net there and is left out.
def netlist_probes(netlist):
    text = netlist.read_text()
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+\\(u_desc_table\.g_entry\[(\d+)\]\.valid_q\S*)\s*\(", text, re.M):
        cell, name, index = match.group(1), match.group(2), int(match.group(3))
        found[index] = (cell, name)
    if sorted(found) != list(range(MEMORIES)):
        sys.exit(f"reset check: {netlist} has descriptor valid flip-flops {sorted(found)}, not all {MEMORIES}")
    lines = [
        'localparam string PROBE_VIEW = "netlist";',
        'localparam string PROBE_DESC_WRITE = "descriptor write strobe (not in the netlist)";',
        "wire probe_desc_write = 1'b0;",
        f"wire [{MEMORIES - 1}:0] probe_desc_valid;",
    ]
    for index in range(MEMORIES):
        cell, name = found[index]
        output = "QN" if "QN" in cell else "Q"
        invert = "~" if output == "QN" else ""
        lines.append(f"assign probe_desc_valid[{index}] = {invert}dut.\\{name} .{output};")
    return "\n".join(lines) + "\n"


def write_setup(folder, sources, probes):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "reset_probes.svh").write_text(probes)
    (folder / "files.f").write_text("\n".join(str(source) for source in sources + [BENCH]) + "\n")


def run(folder, name, plusargs, gates):
    command = ["tools/sim_run.sh"]
    if gates:
        command.append("--gates")
    command += [str(folder / "files.f"), BENCH_TOP, f"+incdir+{folder}"]
    command += [f"+{key}={value}" for key, value in plusargs.items()]
    log = folder / f"{name}.log"
    with log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    passed = code == 0 and "RESET CHECK PASS" in text and "RESET CHECK FAIL" not in text
    counts = re.findall(r"^unknown samples of (.+): (\d+)$", text, re.M)
    first = re.search(r"^UNKNOWN .*$", text, re.M)
    detail = ", ".join(f"{signal} {count}" for signal, count in counts)
    if not passed and not detail:
        detail = f"exit {code}, see {log}"
    return passed, detail, first.group(0) if first else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", choices=["rtl", "netlist"], default="rtl")
    parser.add_argument("--netlist", type=Path, help="top netlist")
    parser.add_argument("--bank-netlist", type=Path, help="bank partition netlist")
    parser.add_argument("--models", nargs="*", default=[], help="cell models for a netlist")
    parser.add_argument("--rtl-models", nargs="*", default=[], help="models of the kit cells and macros in the RTL")
    parser.add_argument("--out", type=Path, default=Path("build/checks/reset"))
    parser.add_argument("--bad-inputs", action="store_true", help="also show that the check fails on bad inputs")
    args = parser.parse_args()

    results = []
    rtl_sources = [Path(name) for name in design_files("mme")] + [Path(name) for name in args.rtl_models]

    # DESIGN UNDER TEST
    if args.view == "rtl":
        folder = args.out / "rtl"
        write_setup(folder, rtl_sources, rtl_probes())
        gates = False
    else:
        if not (args.netlist and args.bank_netlist and args.netlist.exists() and args.bank_netlist.exists()):
            sys.exit("reset check: the netlist view needs --netlist and --bank-netlist that exist")
        folder = args.out / "netlist"
        macros = [Path(name) for name in args.rtl_models if "fakeram" in name]
        sources = [Path(name) for name in args.models] + macros + [args.bank_netlist, args.netlist]
        write_setup(folder, sources, netlist_probes(args.netlist))
        gates = True

    for name, plusargs in SEQUENCES:
        passed, detail, first = run(folder, name, plusargs, gates)
        results.append((f"{args.view} {name}", "pass" if passed else "FAIL", passed, detail, first))

    # BAD INPUTS
    # Each must fail, or the check itself is broken.
    if args.bad_inputs:
        passed, detail, first = run(folder, "bad_unknown_input", dict(SEQUENCES[0][1], unknown_input=1), gates)
        results.append(("bad: req2_valid held at X", "fails" if not passed else "PASSED", not passed, detail, first))

        name, plusargs = OUT_OF_ORDER
        passed, detail, first = run(folder, name, plusargs, gates)
        results.append((f"bad: {name}, core reset released first", "fails" if not passed else "PASSED",
                        not passed, detail, first))

        bad_folder = args.out / "bad_rtl"
        path, old, new = REMOVED_RESET
        text = Path(path).read_text()
        if text.count(old) != 1:
            sys.exit(f"reset check: cannot find the reset to remove in {path}")
        bad_folder.mkdir(parents=True, exist_ok=True)
        copy = bad_folder / Path(path).name
        copy.write_text(text.replace(old, new))
        sources = [copy if source == Path(path) else source for source in rtl_sources]
        write_setup(bad_folder, sources, rtl_probes())
        passed, detail, first = run(bad_folder, "bad_reset_removed", SEQUENCES[0][1], False)
        results.append((f"bad: {path} return valid without reset", "fails" if not passed else "PASSED",
                        not passed, detail, first))

    # SUMMARY
    width = max(len(result[0]) for result in results)
    for name, verdict, _, detail, first in results:
        print(f"{name:<{width}}  {verdict:<6}  {detail}")
        if first and verdict in ("FAIL", "fails"):
            print(f"{'':<{width}}          {first}")
    failed = [result for result in results if not result[2]]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
