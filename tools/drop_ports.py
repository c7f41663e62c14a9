#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")

    # PORT LIST
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    if len(kept) + len(args.port) != len(names):
        sys.exit(f"drop_ports: {args.top} lacks one of {args.port}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # DECLARATIONS
    # The module body follows the header; a dropped output becomes a plain wire.
    body_start = header.start(1) + len(", ".join(kept))
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    text = text[:body_start] + body + text[body_end:]

    args.out.write_text(text)


if __name__ == "__main__":
    main()
