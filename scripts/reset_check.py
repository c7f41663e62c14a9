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

# The ring node's output register is reset synchronously from the second plain flop after the reset
# synchronizer, which asserts without a clock. Its valid and first bits are known from the third rising
# cfg_clk edge after cfg_rst_n falls.
RING_KNOWN_EDGE = 3

# At 1.111 and 2.5 ns the rises of the two clocks meet once in 2500 clk cycles. This phase puts one on
# the 18th clk rise, the first after both_on_one_edge's resets have had their cycles.
SHARED_EDGE_PHASE = 0.6925

# POWER-UP SEQUENCES, CONFIGURATION SIDE FIRST
# The configuration side released first while clk is stopped, with clk starting a number of cfg_clk cycles
# later or never. Headers for this engine are sent from the configuration side's release until the core's.
# With clk stopped the core never leaves reset, so only the ring outputs are stated. Release 1.2 passes when
# clk starts 1 or 4 cycles late, because its core reset then clears core_running before the crossing's busy
# cycles after the configuration reset end. A core reset of 36 clk cycles lasts 16 cfg_clk cycles, past
# those busy cycles.
CFG_FIRST = [
    ("cfg_first_clk_stopped", {"cfg_reset_cycles": 4, "clk_stopped": 1}, ("cfg_clk",), True),
    ("cfg_first_clk_after_1", {"core_reset_cycles": 36, "cfg_reset_cycles": 4, "clk_start": 1},
     ("clk", "cfg_clk"), False),
    ("cfg_first_clk_after_4", {"core_reset_cycles": 36, "cfg_reset_cycles": 4, "clk_start": 4},
     ("clk", "cfg_clk"), False),
    ("cfg_first_clk_after_20", {"core_reset_cycles": 8, "cfg_reset_cycles": 4, "clk_start": 20},
     ("clk", "cfg_clk"), True),
    ("cfg_first_clk_after_200", {"core_reset_cycles": 4, "cfg_reset_cycles": 6, "clk_start": 200},
     ("clk", "cfg_clk"), True),
]

# POWER-UP SEQUENCES
# Lengths in cycles of each domain's own clock. Each entry gives the domains whose outputs must be sampled
# and whether release 1.2 must fail it. The first five and both_on_one_edge keep the release 1.2 order rule
# (rst_n held until four cfg_clk and four clk cycles after cfg_rst_n is asserted), and the others break it.
# both_shortest keeps only the rule's intent: the core's own reset flip-flops hold it until the cleared
# request has crossed into clk, which at 1.111 ns happens at the very clk edge that ends the core reset.
# Core resets of 18 clk cycles last as long as 8 cfg_clk cycles, and 13 is the fewest that keeps the rule
# after a configuration reset of 4.
POWER_UP = [
    ("both_long", {"core_reset_cycles": 18, "cfg_reset_cycles": 8}, ("clk", "cfg_clk"), False),
    ("both_shortest", {"core_reset_cycles": 4, "cfg_reset_cycles": 4}, ("clk", "cfg_clk"), False),
    ("cfg_short_then_core", {"core_reset_cycles": 18, "cfg_reset_cycles": 1}, ("clk", "cfg_clk"), False),
    ("cfg_inside_core", {"core_reset_cycles": 18, "cfg_reset_cycles": 4, "cfg_reset_start": 2},
     ("clk", "cfg_clk"), False),
    ("cfg_with_core_shortest", {"core_reset_cycles": 13, "cfg_reset_cycles": 4}, ("clk", "cfg_clk"), False),
    ("core_first_cfg_clk_stopped", {"core_reset_cycles": 8, "cfg_clk_stopped": 1}, ("clk",), True),
    ("core_first_cfg_clk_after_1", {"core_reset_cycles": 8, "cfg_reset_cycles": 4, "cfg_clk_start": 1},
     ("clk", "cfg_clk"), True),
    ("core_first_cfg_clk_after_4", {"core_reset_cycles": 8, "cfg_reset_cycles": 4, "cfg_clk_start": 4},
     ("clk", "cfg_clk"), True),
    ("core_first_cfg_clk_after_20", {"core_reset_cycles": 8, "cfg_reset_cycles": 4, "cfg_clk_start": 20},
     ("clk", "cfg_clk"), True),
    ("core_first_cfg_clk_after_400", {"core_reset_cycles": 4, "cfg_reset_cycles": 6, "cfg_clk_start": 400},
     ("clk", "cfg_clk"), True),
    ("both_on_one_edge", {"core_reset_cycles": 8, "cfg_reset_cycles": 4, "same_edge": 1,
                          "cfg_phase": SHARED_EDGE_PHASE}, ("clk", "cfg_clk"), False),
] + CFG_FIRST

# IN OPERATION
# A configuration reset alone, falling 0.2 ns after each clk edge from seven before to two after clk edge 0,
# the last at or before the cfg_clk edge at which a header's word 2 is loaded. Seven clk edges reach back
# past the cfg_clk edge before the header reaches the node, and two reach one cfg_clk cycle past the load.
# Since cfg_clk's edges fall at four places in the clk period, each clk edge is run with the load edge in
# each quarter of it. A reset before the cfg_clk edge that takes the header, two before the load edge, loses
# the header, which is then sent again. One in the next cfg_clk cycle still lets it leave taken, but its
# request lasts a single cfg_clk cycle.
CUTS = [(f"cfg_reset_at_load_edge{offset:+d}_quarter{quarter}",
         {"cut": 1, "cut_offset": offset, "load_quarter": quarter}, ("clk", "cfg_clk"), False)
        for offset in range(-7, 3) for quarter in range(4)]

SEQUENCES = POWER_UP + CUTS

# OVERLAPPING RESETS IN OPERATION
# Both resets meet a transfer for memory 12 whose header the node has taken and whose descriptor is not yet
# written, with reads streaming on clusters 0 and 1. rst_n falls just after the cfg_clk edge at which the
# header enters the node. cfg_rst_n falls with it, one clk cycle before rst_n rises (so that the request is
# still seen when the core reset ends), or just after the load. The outcomes are those of the Enfield-MME
# interface, section Where requests meet: the transfer is dropped in both orders. Released first, the core
# still sees the configuration side in reset and writes nothing; released second, it finds the request
# already cleared by the configuration reset. In both orders every descriptor is invalid after the core
# reset, and the reads held at its end complete at the first edge after it. Release 1.2 is not run on them,
# since no outcome is stated for it.
OVERLAP_ORDERS = [
    ("overlap_core_first_together", {"overlap": 1, "overlap_cfg_fall": 0, "overlap_core_cycles": 8,
                                     "overlap_cfg_cycles": 8, "overlap_applied": 0}),
    ("overlap_core_first_cfg_late", {"overlap": 1, "overlap_cfg_fall": 1, "overlap_core_cycles": 8,
                                     "overlap_cfg_cycles": 8, "overlap_applied": 0}),
    ("overlap_cfg_first_together", {"overlap": 2, "overlap_cfg_fall": 0, "overlap_core_cycles": 40,
                                    "overlap_cfg_cycles": 6, "overlap_applied": 0}),
    ("overlap_cfg_first_after_load", {"overlap": 2, "overlap_cfg_fall": 2, "overlap_core_cycles": 40,
                                      "overlap_cfg_cycles": 6, "overlap_applied": 0}),
]
OVERLAPS = [(f"{name}_quarter{quarter}", dict(plusargs, load_quarter=quarter), ("clk", "cfg_clk"), False)
            for name, plusargs in OVERLAP_ORDERS for quarter in range(4)]

# The return head's valid register loses its reset in this copy
REMOVED_RESET = ("mme_return.sv", "        valid_q <= 1'b0;\n", "        valid_q <= valid_q;\n")


def design_files(design, build):
    files = json.loads(Path(design).read_text())["files"]
    return [Path(build) / name[len("build/"):] if name.startswith("build/") else Path(name) for name in files]


# The same files in a copy of the RTL, such as the one with release 1.2's crossing
def copied_files(files, folder):
    return [folder / source if source.parts[0] == "rtl" else source for source in files]


# CROSSING ASSERTIONS
# Bound by the nets around each synchronizer, which a mutant without the instance still has. Release 1.2
# has no such synchronizers and the netlist keeps none of these nets by name, so both leave them out.
CROSSING_PROBES = [
    "localparam bit PROBE_CROSSING = 1'b1;",
    'localparam string PROBE_CROSSING_NOTE = "";',
    "wire [1:0] probe_sync_clock = {dut.u_cfg_cdc.cfg_clk, dut.u_cfg_cdc.clk};",
    "wire [1:0] probe_sync_input = {dut.u_cfg_cdc.core_rst_n_sync, dut.u_cfg_cdc.cfg_rst_n_sync};",
    "wire [1:0] probe_sync_output = {dut.u_cfg_cdc.core_released_seen, dut.u_cfg_cdc.cfg_running_seen};",
    "wire probe_ack = dut.u_cfg_cdc.ack;",
]


CROSSING_ON_RTL = "crossing assertions: on the RTL, left out of release 1.2, which has no such synchronizers"


def no_crossing_probes(reason):
    return [
        "localparam bit PROBE_CROSSING = 1'b0;",
        f'localparam string PROBE_CROSSING_NOTE = "{reason}";',
        "wire [1:0] probe_sync_clock = 2'b00;",
        "wire [1:0] probe_sync_input = 2'b00;",
        "wire [1:0] probe_sync_output = 2'b00;",
        "wire probe_ack = 1'b0;",
    ]


def rtl_probes(crossing):
    lines = [
        'localparam string PROBE_VIEW = "rtl";',
        'localparam string PROBE_DESC_WRITE = "u_cfg_cdc.desc_write";',
        "wire probe_desc_write = dut.u_cfg_cdc.desc_write;",
        "wire probe_core_reset = dut.core_reset;",
        f"wire [{MEMORIES - 1}:0] probe_desc_valid;",
        f"wire [{MEMORIES - 1}:0] probe_entry_enable;",
        f"for (genvar m = 0; m < {MEMORIES}; m++) begin : g_probe",
        "  assign probe_desc_valid[m] = dut.u_desc_table.g_entry[m].valid_q;",
        "  assign probe_entry_enable[m] = dut.u_desc_table.g_entry[m].entry_enable;",
        "end",
    ]
    lines += CROSSING_PROBES if crossing else no_crossing_probes("release 1.2 has no such synchronizers")
    return "\n".join(lines) + "\n"


def netlist_instances(text, pattern):
    found = {}
    for match in re.finditer(rf"^\s*(\w+)\s+\\?({pattern})\s*\((.*?)\);", text, re.M | re.S):
        found[match.group(2)] = (match.group(1), match.group(3))
    return found


# A register's value from its flip-flop, whichever output the netlist uses
def register_value(name, pins):
    if re.search(r"\.QN\s*\(", pins):
        return f"~dut.\\{name} .QN"
    if re.search(r"\.Q\s*\(", pins):
        return f"dut.\\{name} .Q"
    sys.exit(f"reset check: flip-flop {name} has neither Q nor QN connected")


# Synthesis and layout keep register and clock gate names, so each valid bit is found by its flip-flop and
# each entry's write by its clock gate's enable. The write strobe itself is a plain net there.
def netlist_probes(netlist):
    text = netlist.read_text()
    valid = {}
    for name, (cell, pins) in netlist_instances(text, r"u_desc_table\.g_entry\[\d+\]\.valid_q\S*").items():
        valid[int(re.search(r"\[(\d+)\]", name).group(1))] = register_value(name, pins)
    gates = {}
    for name, (cell, pins) in netlist_instances(text, r"u_desc_table\.g_entry\[\d+\]\.u_gate\.u_icg").items():
        gates[int(re.search(r"\[(\d+)\]", name).group(1))] = f"dut.\\{name} .ENA"
    core_reset = netlist_instances(text, r"core_rst_n_q2\S*")
    if sorted(valid) != list(range(MEMORIES)) or sorted(gates) != list(range(MEMORIES)) or len(core_reset) != 1:
        sys.exit(f"reset check: {netlist} has valid flip-flops {sorted(valid)}, entry clock gates {sorted(gates)} "
                 f"and core reset flip-flops {sorted(core_reset)}, not {MEMORIES}, {MEMORIES} and one")
    name, (cell, pins) = next(iter(core_reset.items()))
    lines = [
        'localparam string PROBE_VIEW = "netlist";',
        'localparam string PROBE_DESC_WRITE = "descriptor write strobe (not in the netlist)";',
        "wire probe_desc_write = 1'b0;",
        f"wire probe_core_reset = ~({register_value(name, pins)});",
        f"wire [{MEMORIES - 1}:0] probe_desc_valid;",
        f"wire [{MEMORIES - 1}:0] probe_entry_enable;",
    ]
    lines += no_crossing_probes("the netlist view keeps none of the crossing's nets by name")
    for index in range(MEMORIES):
        lines.append(f"assign probe_desc_valid[{index}] = {valid[index]};")
        lines.append(f"assign probe_entry_enable[{index}] = {gates[index]};")
    return "\n".join(lines) + "\n"


# Taps, fillers and decaps have no function and no model in the kit's Verilog
def physical_cells(folder, netlists):
    cells = set()
    for netlist in netlists:
        cells |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", netlist.read_text(), re.M))
    path = folder / "physical_cells.v"
    path.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(cells)))
    return path


class Design:
    def __init__(self, label, folder, sources, probes, gates):
        self.label = label
        self.folder = folder
        self.gates = gates
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "reset_probes.svh").write_text(probes)
        (folder / "files.f").write_text("\n".join(str(source) for source in sources + [BENCH]) + "\n")
        missing = [str(source) for source in sources if not Path(source).exists()]
        if missing:
            sys.exit(f"reset check: {label} is missing {' '.join(missing)}")


def rtl_design(label, folder, files, models, crossing):
    return Design(label, folder, files + models, rtl_probes(crossing), False)


def netlist_design(label, folder, netlist, bank_netlist, models, macros):
    for path in (netlist, bank_netlist):
        if not path.exists():
            sys.exit(f"reset check: {path}, the {label}, does not exist")
    folder.mkdir(parents=True, exist_ok=True)
    stubs = physical_cells(folder, [netlist, bank_netlist])
    sources = [stubs] + models + macros + [bank_netlist, netlist]
    return Design(label, folder, sources, netlist_probes(netlist), True)


# RUN ONE SEQUENCE
def run(design, name, plusargs, domains, seed=None):
    command = ["tools/sim_run.sh"]
    if design.gates:
        command.append("--gates")
    if seed is not None:
        command += ["--random-start", str(seed), "mme"]
    command += [str(design.folder / "files.f"), BENCH_TOP, f"+incdir+{design.folder}"]
    settings = dict(plusargs, ring_known_edge=plusargs.get("ring_known_edge", RING_KNOWN_EDGE),
                    expect_ring_samples=int("cfg_clk" in domains), expect_core_samples=int("clk" in domains))
    command += [f"+{key}={value}" for key, value in settings.items()]
    log = design.folder / (f"{name}.log" if seed is None else f"{name}_seed{seed}.log")
    with log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    text = log.read_text()
    passed = code == 0 and "RESET CHECK PASS" in text and "RESET CHECK FAIL" not in text

    # DETAIL
    samples = re.search(r"^samples: clk (\d+), cfg_clk (\d+)$", text, re.M)
    counts = re.search(r"^descriptor writes (\d+), headers taken (\d+), descriptors sent (\d+)", text, re.M)
    crossing = re.search(r"^crossing assertions: (.+)$", text, re.M)
    if not samples or not counts or not crossing:
        passed = False
        return passed, f"exit {code}, no result, see {log}", ""
    detail = (f"samples clk {samples.group(1)}, cfg_clk {samples.group(2)} (stated: {' '.join(domains)}); "
              f"writes {counts.group(1)}, taken {counts.group(2)}, sent {counts.group(3)}")
    unknown = re.findall(r"^unknown samples of (.+): (\d+)$", text, re.M)
    if unknown:
        detail += "; unknown " + ", ".join(f"{signal} {count}" for signal, count in unknown)
    early = re.search(r"^headers in the core reset (\d+), (\d+) of them once", text, re.M)
    if early:
        detail += f"; headers in the core reset {early.group(1)} ({early.group(2)} after the busy cycles)"
    cut = re.search(r"^memory 12 across the configuration reset: taken (\d+), written (\d+)$", text, re.M)
    if cut:
        detail += f"; across the reset taken {cut.group(1)}, written {cut.group(2)}"
    if "overlap" in plusargs:
        overlap = re.search(r"^memory 12 across both resets: taken (\d+), written (\d+), expected written (\d+)$",
                            text, re.M)
        release = re.search(r"^after clk edge 4 from the end of rst_n: ready (\w+), held reads (\w+), "
                            r".* cfg_rst_n (\w)$", text, re.M)
        if not overlap or not release:
            return False, f"exit {code}, no result of the overlapping resets, see {log}", ""
        detail += (f"; across both resets taken {overlap.group(1)}, written {overlap.group(2)} (stated "
                   f"{overlap.group(3)}); ready {release.group(1)} after edge 4 with cfg_rst_n {release.group(3)}")
    detail += f"; crossing assertions {crossing.group(1)}"
    first = re.search(r"^(UNKNOWN|ERROR) .*$", text, re.M)
    return passed, detail, first.group(0) if first else ""


# A sequence on a design that breaks its order rule is the bad input: it must fail
def run_sequences(design, sequences, expect_failure=lambda broken: False, seed=None):
    results = []
    for name, plusargs, domains, broken in sequences:
        passed, detail, first = run(design, name, plusargs, domains, seed)
        label = f"{design.label} {name}" + (f" seed {seed}" if seed is not None else "")
        if expect_failure(broken):
            results.append((label, "fails" if not passed else "PASSED", not passed, detail, first, "bad input"))
        else:
            results.append((label, "pass" if passed else "FAIL", passed, detail, first, ""))
    return results


def print_results(results):
    width = max(len(result[0]) for result in results)
    for label, verdict, _, detail, first, note in results:
        print(f"{label:<{width}}  {verdict:<6}  {detail}" + (f" [{note}]" if note else ""))
        if first and verdict in ("FAIL", "fails"):
            print(f"{'':<{width}}          {first}")
    failed = [result for result in results if not result[2]]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", choices=["rtl", "netlist"], default="rtl")
    parser.add_argument("--design", default="designs/mme.json", help="design description of the top")
    parser.add_argument("--build", type=Path, default=Path("build"), help="folder that build/ in a description means")
    parser.add_argument("--release-1.2-rtl", dest="old_rtl", type=Path,
                        help="copy of the RTL with release 1.2's crossing, the bad input")
    parser.add_argument("--netlist", type=Path, help="top netlist")
    parser.add_argument("--bank-netlist", type=Path, help="bank partition netlist")
    parser.add_argument("--release-1.2-netlist", dest="old_netlist", type=Path,
                        help="top netlist with release 1.2's crossing, the bad input")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="cell models for a netlist")
    parser.add_argument("--rtl-models", type=Path, nargs="*", default=[], help="models of kit cells and macros")
    parser.add_argument("--out", type=Path, default=Path("build/checks/reset"))
    parser.add_argument("--bad-inputs", action="store_true", help="also show that the check fails on bad inputs")
    parser.add_argument("--two-state", type=int, nargs="*", metavar="SEED",
                        help="power-up sequences from random flip-flop values, one run per seed")
    args = parser.parse_args()

    results = []
    old_breaks = lambda broken: broken
    files = design_files(args.design, args.build)
    if (args.two_state or args.view == "rtl") and not args.old_rtl:
        sys.exit("reset check: the RTL runs need --release-1.2-rtl")

    # TWO-STATE RUNS
    # Random values in every flip-flop stand for a power-up state. Unknowns cannot show, so the runs rest on
    # the count of descriptor writes against headers taken, and on the headers that meet the core reset.
    # Release 1.2 must pass the sequences that it passes in four states, may pass or fail those that it fails
    # there, and must fail at least one run with each domain released first.
    if args.two_state:
        design = rtl_design("rtl", args.out / "two_state" / "rtl", files, args.rtl_models, True)
        old = rtl_design("release 1.2 rtl", args.out / "two_state" / "release_1.2_rtl",
                         copied_files(files, args.old_rtl), args.rtl_models, False)
        print(CROSSING_ON_RTL)
        groups = {"core released first": [], "configuration side released first": []}
        for seed in args.two_state:
            results += run_sequences(design, POWER_UP, seed=seed)
            for result, sequence in zip(run_sequences(old, POWER_UP, seed=seed), POWER_UP):
                label, verdict, passed, detail, first, _ = result
                if sequence[3]:
                    group = "configuration side released first" if sequence in CFG_FIRST else "core released first"
                    groups[group].append(passed)
                    results.append((label, "pass" if passed else "fails", True, detail, first,
                                    "breaks the release 1.2 rule, either outcome"))
                else:
                    results.append(result)
        for group, outcomes in groups.items():
            failures = outcomes.count(False)
            results.append((f"release 1.2 rtl, {group}, any seed", "fails" if failures else "PASSED",
                            failures > 0, f"{failures} of {len(outcomes)} runs fail", "", "bad input"))
        return print_results(results)

    # DESIGN UNDER TEST
    if args.view == "rtl":
        design = rtl_design("rtl", args.out / "rtl", files, args.rtl_models, True)
        old = rtl_design("release 1.2 rtl", args.out / "release_1.2_rtl", copied_files(files, args.old_rtl),
                         args.rtl_models, False)
    else:
        if not (args.netlist and args.bank_netlist and args.old_netlist):
            sys.exit("reset check: the netlist view needs --netlist, --bank-netlist and --release-1.2-netlist")
        macros = [path for path in args.rtl_models if "fakeram" in path.name]
        design = netlist_design("netlist", args.out / "netlist", args.netlist, args.bank_netlist, args.models,
                                macros)
        old = netlist_design("release 1.2 netlist", args.out / "release_1.2_netlist", args.old_netlist,
                             args.bank_netlist, args.models, macros)

    if args.view == "rtl":
        print(CROSSING_ON_RTL)
    else:
        print("crossing assertions: left out of the netlist view, which keeps none of the crossing's nets by name")
    results += run_sequences(design, SEQUENCES + OVERLAPS)

    # BAD INPUTS
    # Release 1.2 must fail every sequence so marked and pass the others.
    results += run_sequences(old, SEQUENCES, expect_failure=old_breaks)

    if args.bad_inputs:
        name, plusargs, domains, _ = SEQUENCES[0]
        passed, detail, first = run(design, "bad_unknown_input", dict(plusargs, unknown_input=1), domains)
        results.append(("bad: req2_valid held at X", "fails" if not passed else "PASSED", not passed, detail, first,
                        "bad input"))

        passed, detail, first = run(design, "bad_ring_edge", dict(plusargs, ring_known_edge=RING_KNOWN_EDGE - 1),
                                    domains)
        results.append((f"bad: ring outputs sampled from cfg_clk edge {RING_KNOWN_EDGE - 1}",
                        "fails" if not passed else "PASSED", not passed, detail, first, "bad input"))

        file_name, removed, kept = REMOVED_RESET
        path = next(source for source in files if source.name == file_name)
        text = path.read_text()
        if text.count(removed) != 1:
            sys.exit(f"reset check: cannot find the reset to remove in {path}")
        folder = args.out / "bad_rtl"
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / file_name
        copy.write_text(text.replace(removed, kept))
        bad = rtl_design("bad rtl", folder, [copy if source == path else source for source in files],
                         args.rtl_models, True)
        passed, detail, first = run(bad, "bad_reset_removed", plusargs, domains)
        results.append((f"bad: {file_name} return valid without reset", "fails" if not passed else "PASSED",
                        not passed, detail, first, "bad input"))

    return print_results(results)


if __name__ == "__main__":
    sys.exit(main())
