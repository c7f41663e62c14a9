#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

BARRED = {
    "SLVT": re.compile(r"_ASAP7_75t_SL$"),
    "SRAM": re.compile(r"_ASAP7_75t_SRAM$"),
}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_masters(text):
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        return []
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M)


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                         statement, re.S)
        if match:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    failed = False
    for path in args.files:
        if not path.exists():
            print(f"{path}: missing")
            failed = True
            continue

        text = read_text(path)
        is_def = path.name.endswith((".def", ".def.gz"))
        masters = def_masters(text) if is_def else verilog_masters(text)
        kit = [master for master in masters if KIT_CELL.search(master)]

        # A file with no kit cell is no netlist that this count can judge
        if not kit:
            print(f"{path}: no ASAP7 cell instances found")
            failed = True
            continue

        counts = {flavour: Counter(m for m in kit if rule.search(m)) for flavour, rule in BARRED.items()}
        summary = ", ".join(f"{sum(c.values())} {flavour}" for flavour, c in counts.items())
        print(f"{path}: {len(kit)} kit cell instances, {summary}")
        for flavour, counter in counts.items():
            for master, number in counter.most_common():
                print(f"  {flavour} {master} {number}")
            if counter:
                failed = True

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
