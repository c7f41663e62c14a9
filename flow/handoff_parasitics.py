#!/usr/bin/env python3
"""Copies sign-off's parasitics of one level into the hand-off, one file a corner.

The hand-off carries the extraction that the level was signed off on. The sign-off run must have judged the
DEF that the hand-off delivers (by the content hash that its report gives for its inputs) and have ended in
SIGNOFF PASS. A missing report, file or hash, another DEF, another verdict or a file extracted from another
design stops the hand-off.
"""

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def design_of(path):
    with open(path, errors="replace") as handle:
        for _, line in zip(range(40), handle):
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff-dir", required=True, help="sign-off's folder of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the hand-off delivers")
    parser.add_argument("--out", required=True, help="the level's hand-off folder")
    args = parser.parse_args()
    level = args.level
    folder = Path(args.signoff_dir)
    problems = []

    # THE RUN
    report = folder / "report.json"
    if not report.is_file():
        sys.exit(f"handoff parasitics: {level}: no sign-off report {report}")
    data = json.loads(report.read_text())
    verdict = data.get("verdict")
    if verdict != "PASS":
        problems.append(f"sign-off's verdict in {report} is {verdict}, not PASS")
    if data.get("top") != level:
        problems.append(f"{report} judged {data.get('top')}, not {level}")
    judged = [digest for name, digest in data.get("inputs", {}).items() if name.endswith(f"/{level}.def")]
    if len(judged) != 1:
        problems.append(f"{report} names {len(judged)} DEF inputs of {level}, not one")
    elif judged[0] != sha256(args.def_file):
        problems.append(f"sign-off judged another DEF than {args.def_file} ({judged[0][:12]} against "
                        f"{sha256(args.def_file)[:12]})")

    # THE FILES
    for name in CORNERS:
        spef = folder / "parasitics" / f"{name}.spef"
        if not spef.is_file() or spef.stat().st_size == 0:
            problems.append(f"{spef} missing or empty")
        elif design_of(spef) != level:
            problems.append(f"{spef} is the extraction of {design_of(spef)}, not {level}")

    if problems:
        for problem in problems:
            print(f"handoff parasitics: {level}: {problem}", file=sys.stderr)
        sys.exit(1)
    out = Path(args.out)
    for name, corner in CORNERS.items():
        shutil.copyfile(folder / "parasitics" / f"{name}.spef", out / f"{level}_{corner}.spef")
    print(f"handoff parasitics: {level}: sign-off's SS, TT and FF extraction of the delivered DEF "
          f"({judged[0][:12]}), verdict {verdict}")


if __name__ == "__main__":
    main()
