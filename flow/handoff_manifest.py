#!/usr/bin/env python3

import argparse
import fnmatch
import hashlib
import subprocess
import sys
from pathlib import Path

# WHAT EACH FILE IS
DESCRIPTIONS = [
    ("*/source/*.sdc", "source constraints of both modes; they source the sign-off installation's helper"),
    ("*.func.sdc", "functional constraints written from the final database, budgets as numbers"),
    ("*.shift.sdc", "scan shift constraints written from the final database, budgets as numbers"),
    ("*.gds", "merged GDS"),
    ("*.synth.v", "synthesized netlist"),
    ("*_power.v", "final netlist with supply pins"),
    ("*.v", "final netlist"),
    ("*.def", "final DEF"),
    ("*.spef", "sign-off's parasitics of one corner, the extraction that the level was signed off on; the kit has one set of extraction rules, so the three are equal"),
    ("*.lef", "abstract of the partition"),
    ("*_slow.lib", "timing view of the partition, slow corner (SS, 0.63 V, 100 C)"),
    ("*_typical.lib", "timing view of the partition, typical corner"),
    ("*_fast.lib", "timing view of the partition, fast corner"),
    ("*/register_arrival_*.txt", "mean, earliest and latest clock arrival at the partition's registers, one corner, the figure that a top balances to"),
    ("setup/setup.py", "set-up script that derives every list below from the installed kit"),
    ("setup/setup.json", "every list and kit file of the set-up, in one file"),
    ("setup/cells.tcl", "the same, as the layout scripts read it"),
    ("setup/cells.mk", "the same, as make reads it"),
    ("setup/cells_rvt.txt", "RVT cells of the kit"),
    ("setup/cells_lvt.txt", "LVT cells of the kit"),
    ("setup/dont_use_synth.txt", "cells kept out of synthesis"),
    ("setup/dont_use_layout.txt", "cells kept out of every layout stage"),
    ("setup/hold_cells.txt", "hold-delay cells, kept out of layout but for hold repair"),
    ("setup/xp_cells.txt", "fractional-drive cells"),
    ("setup/fill_cells.txt", "filler and decap cells"),
]


def describe(path):
    for pattern, text in DESCRIPTIONS:
        if fnmatch.fnmatch(path, pattern):
            return text
    sys.exit(f"manifest: no description for {path}")


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    handoff = Path(args.handoff)

    # EVERY NAMED FILE, NONE EMPTY
    missing = [name for name in args.files if not (handoff / name).is_file()]
    empty = [name for name in args.files if name not in missing and (handoff / name).stat().st_size == 0]
    for name in missing:
        print(f"manifest: {name} is missing", file=sys.stderr)
    for name in empty:
        print(f"manifest: {name} is empty", file=sys.stderr)
    if missing or empty:
        sys.exit(1)

    # SOURCE
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    lines = [f"commit {commit}"]
    if changes:
        lines.append(f"tree modified, {len(changes)} {'path differs' if len(changes) == 1 else 'paths differ'} "
                     "from the commit:")
        lines += [f"  {change}" for change in changes]
    else:
        lines.append("tree clean")
    lines.append("")

    # FILES
    total = 0
    for name in sorted(args.files):
        path = handoff / name
        size = path.stat().st_size
        total += size
        lines.append(f"{name}  {size}  {sha256(path)}")
        lines.append(f"    {describe(name)}")
    lines.append("")
    lines.append(f"{len(args.files)} files, {total} bytes; logs/ holds the constraint sessions' logs")
    (handoff / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(args.files)} files, {total / 1e6:.0f} MB, commit {commit[:7]}"
          f"{', tree modified' if changes else ''}")


if __name__ == "__main__":
    main()
