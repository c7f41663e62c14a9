#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import reset_check  # noqa: E402

CROSSING = "mme_cfg_cdc.sv"

WRITE_ALLOWED = "  assign write_allowed = ~rst & (write_enable | cfg_running_seen);\n"
WRITE_ENABLE = "    write_enable <= write_allowed;\n"
RUNNING_INPUT = "    .data_in  (cfg_rst_n_sync),\n"
ACK = "      ack <= request_seen & write_allowed;\n"
STROBE = "  assign desc_write = request_seen & write_allowed & ~ack;\n"
RUNNING_SYNC = """  mme_sync #(.WIDTH(1)) u_cfg_running_sync (
    .clk      (clk),
    .data_in  (cfg_rst_n_sync),
    .data_out (cfg_running_seen)
  );
"""
CORE_READY = "  assign core_ready = core_running_seen & core_released_seen;\n"
RELEASED_INPUT = "    .data_in  (core_rst_n_sync),\n"
RELEASED_SYNC = """  mme_sync #(.WIDTH(1)) u_core_released_sync (
    .clk      (cfg_clk),
    .data_in  (core_rst_n_sync),
    .data_out (core_released_seen)
  );
"""

# MUTANTS OF THE RESET-ORDER LINES
# Name, text in the crossing and its replacement, each on the lines that order the two resets (the two
# synchronizers of the reset states, the write enable and core_ready). A synchronizer one stage short and
# the ungated acknowledge show at no port, so only the bench's crossing assertions kill them.
MUTANTS = [
    ("mask_follows_running", WRITE_ALLOWED, "  assign write_allowed = ~rst & cfg_running_seen;\n"),
    ("mask_core_reset_only", WRITE_ALLOWED, "  assign write_allowed = ~rst;\n"),
    ("running_inverted", WRITE_ALLOWED, "  assign write_allowed = ~rst & (write_enable | ~cfg_running_seen);\n"),
    ("enable_and_running", WRITE_ALLOWED, "  assign write_allowed = ~rst & write_enable & cfg_running_seen;\n"),
    ("mask_without_core_reset", WRITE_ALLOWED, "  assign write_allowed = write_enable | cfg_running_seen;\n"),
    ("enable_stuck_high", WRITE_ENABLE, "    write_enable <= 1'b1;\n"),
    ("enable_stuck_low", WRITE_ENABLE, "    write_enable <= 1'b0;\n"),
    ("enable_follows_running", WRITE_ENABLE, "    write_enable <= cfg_running_seen;\n"),
    ("enable_set_by_core_alone", WRITE_ENABLE, "    write_enable <= ~rst;\n"),
    ("running_input_inverted", RUNNING_INPUT, "    .data_in  (~cfg_rst_n_sync),\n"),
    ("running_from_clocked_reset", RUNNING_INPUT, "    .data_in  (~cfg_rst),\n"),
    ("running_one_stage", RUNNING_SYNC,
     "  always_ff @(posedge clk) begin\n    cfg_running_seen <= cfg_rst_n_sync;\n  end\n"),
    ("ack_ungated", ACK, "      ack <= request_seen;\n"),
    ("strobe_ungated", STROBE, "  assign desc_write = request_seen & ~ack & ~rst;\n"),
    ("strobe_without_ack", STROBE, "  assign desc_write = request_seen & write_allowed;\n"),
    ("ready_without_released", CORE_READY, "  assign core_ready = core_running_seen;\n"),
    ("ready_either", CORE_READY, "  assign core_ready = core_running_seen | core_released_seen;\n"),
    ("released_from_cfg_reset", RELEASED_INPUT, "    .data_in  (cfg_rst_n_sync),\n"),
    ("released_from_clocked_reset", RELEASED_INPUT, "    .data_in  (~rst),\n"),
    ("released_input_inverted", RELEASED_INPUT, "    .data_in  (~core_rst_n_sync),\n"),
    ("released_one_stage", RELEASED_SYNC,
     "  always_ff @(posedge cfg_clk) begin\n    core_released_seen <= core_rst_n_sync;\n  end\n"),
]

# MUTANTS OF THE CORE RESET IN OPERATION
# File, name, text and its replacement. The power-up sequences send their first request long after both
# resets, so only the overlapping resets, which end a core reset under streaming reads, can see these.
CORE_MUTANTS = [
    ("mme_req_port.sv", "ready_late_after_reset", "      ready_q <= 1'b1;\n", "      ready_q <= 1'b0;\n"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/mme.json", help="design description of the top")
    parser.add_argument("--build", type=Path, default=Path("build"), help="folder that build/ in a description means")
    parser.add_argument("--rtl-models", type=Path, nargs="*", default=[], help="models of kit cells and macros")
    parser.add_argument("--out", type=Path, default=Path("build/checks/reset"))
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3],
                        help="random starts tried on a mutant that the four-state runs leave alive")
    args = parser.parse_args()

    files = reset_check.design_files(args.design, args.build)
    sources = {}
    for file_name in [CROSSING] + [mutant[0] for mutant in CORE_MUTANTS]:
        source = next((source for source in files if source.name == file_name), None)
        if source is None or not source.exists():
            sys.exit(f"reset mutants: no {file_name} in {args.design} under {args.build}")
        sources[file_name] = source
    runs = [(sequence, None) for sequence in reset_check.SEQUENCES + reset_check.OVERLAPS]
    runs += [(sequence, seed) for seed in args.seeds for sequence in reset_check.POWER_UP]

    # Each mutant runs the four-state sequences until one fails, then the random starts. The unmutated copy
    # runs them all, and a sequence that it fails kills no mutant.
    def attempt(name, file_name, text, skipped=(), until_failure=True):
        folder = args.out / "mutants" / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / file_name).write_text(text)
        copy = [folder / file_name if source == sources[file_name] else source for source in files]
        design = reset_check.rtl_design(f"mutant {name}", folder, copy, args.rtl_models, True)
        failures = []
        for (sequence, plusargs, domains, _), seed in runs:
            where = sequence + (f" seed {seed}" if seed is not None else "")
            if where in skipped:
                continue
            passed, detail, first = reset_check.run(design, sequence, plusargs, domains, seed)
            if not passed:
                failures.append((where, first or detail))
                if until_failure:
                    break
        return failures

    results = []

    # UNMUTATED COPY
    failures = attempt("unmutated", CROSSING, sources[CROSSING].read_text(), until_failure=False)
    skipped = {where for where, _ in failures}
    detail = "every sequence passes"
    if failures:
        detail = (f"fails {len(failures)} sequences, which kill no mutant: {', '.join(sorted(skipped))}; first "
                  f"{failures[0][0]}: {failures[0][1]}")
    results.append(("unmutated design", "FAIL" if failures else "pass", not failures, detail, "", ""))

    mutants = [(CROSSING, name, old, new) for name, old, new in MUTANTS] + CORE_MUTANTS
    for file_name, name, old, new in mutants:
        original = sources[file_name].read_text()
        if original.count(old) != 1:
            results.append((f"mutant {name}", "FAIL", False, f"its line is not found once in {sources[file_name]}",
                            "", ""))
            continue
        failures = attempt(name, file_name, original.replace(old, new), skipped)
        if failures:
            results.append((f"mutant {name}", "killed", True, f"by {failures[0][0]}: {failures[0][1]}", "", ""))
        else:
            results.append((f"mutant {name}", "LIVES", False, "no sequence fails", "", ""))

    return reset_check.print_results(results)


if __name__ == "__main__":
    sys.exit(main())
