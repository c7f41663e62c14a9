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
    crossing = next((source for source in files if source.name == CROSSING), None)
    if crossing is None or not crossing.exists():
        sys.exit(f"reset mutants: no {CROSSING} in {args.design} under {args.build}")
    original = crossing.read_text()

    # Each mutant runs the four-state sequences until one fails, then the random starts
    def attempt(name, text):
        folder = args.out / "mutants" / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / CROSSING).write_text(text)
        sources = [folder / CROSSING if source == crossing else source for source in files]
        design = reset_check.rtl_design(f"mutant {name}", folder, sources, args.rtl_models, True)
        runs = [(sequence, None) for sequence in reset_check.SEQUENCES]
        runs += [(sequence, seed) for seed in args.seeds for sequence in reset_check.POWER_UP]
        for (sequence, plusargs, domains, _), seed in runs:
            passed, detail, first = reset_check.run(design, sequence, plusargs, domains, seed)
            if not passed:
                where = sequence + (f" seed {seed}" if seed is not None else "")
                return where, first or detail
        return None, ""

    results = []

    # UNMUTATED COPY
    # It must pass everything, or a kill would mean nothing.
    killer, reason = attempt("unmutated", original)
    results.append(("unmutated crossing", "pass" if killer is None else "FAIL", killer is None,
                    f"fails {killer}: {reason}" if killer else "every sequence passes", "", ""))

    for name, old, new in MUTANTS:
        if original.count(old) != 1:
            results.append((f"mutant {name}", "FAIL", False, f"its line is not found once in {crossing}", "", ""))
            continue
        killer, reason = attempt(name, original.replace(old, new))
        if killer:
            results.append((f"mutant {name}", "killed", True, f"by {killer}: {reason}", "", ""))
        else:
            results.append((f"mutant {name}", "LIVES", False, "no sequence fails", "", ""))

    return reset_check.print_results(results)


if __name__ == "__main__":
    sys.exit(main())
