#!/usr/bin/env python3
"""Banned cells in a netlist"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_update import BANNED  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def count_masters(path):
    """Count the cell masters of every instance in a flat Verilog netlist."""
    masters = Counter()
    modules = 0
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters[match.group(1)] += 1
    return masters, modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="a level's final Verilog netlist")
    args = parser.parse_args()

    print(f"banned-check: reading {args.netlist}")
    if not args.netlist.is_file():
        print(f"banned-check: FAIL {args.netlist} is missing")
        return 1
    masters, modules = count_masters(args.netlist)
    cells = sum(count for master, count in masters.items() if "_ASAP7_75t_" in master)
    if modules == 0 or cells == 0:
        print(f"banned-check: FAIL no module or no kit cell read in {args.netlist}")
        return 1

    found = {master: masters[master] for master in BANNED if masters[master]}
    for master, count in sorted(found.items()):
        print(f"banned-check: {count} x {master}")
    total = sum(found.values())
    if total:
        print(f"banned-check: FAIL {total} banned cells among {cells} kit cells")
        return 1
    print(f"banned-check: PASS no banned cell among {cells} kit cells ({len(BANNED)} banned masters)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
