#!/usr/bin/env python3
"""Vt mix of one level."""

import argparse
import collections
import re
import sys

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")


def masters_of_netlist(text):
    """Yield the master of every instance in a gate netlist."""
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.MULTILINE):
        yield match.group(1)


def masters_of_def(text):
    """Yield the master of every component in a DEF."""
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section, re.MULTILINE):
        yield match.group(1)


def count_vts(masters):
    counts = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not match.group(1).startswith(PHYSICAL):
            counts[VT_NAMES[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or placed DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"vt_share: reading {args.design}")
    with open(args.design) as handle:
        text = handle.read()
    masters = masters_of_def(text) if args.design.endswith(".def") else masters_of_netlist(text)
    counts = count_vts(masters)
    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL no standard cells found")
        return 1

    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"vt_share: {vt:5} {counts[vt]:7d} {100.0 * counts[vt] / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_share: {verdict} SLVT {share:.1f}% of {total} cells (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
