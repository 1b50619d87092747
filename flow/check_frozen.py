#!/usr/bin/env python3
"""Outline, pins and macros against the frozen layout"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Macro masters and their count at each level
MACROS = {
    "vlsu_lane": (["fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28"], 4),
    "vlsu": (["vlsu_lane"], 8),
}


def statements(lines):
    """Join DEF lines into statements that end with a semicolon."""
    buffer = []
    for line in lines:
        if not buffer and line.startswith("END "):
            yield line.strip()
            continue
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path, masters):
    """Read units, die area, rows, pins and macro placements of a DEF."""
    found = {"units": None, "die": None, "rows": [], "pins": {}, "macros": {}}
    section = None
    with open(path) as handle:
        for text in statements(handle):
            text = re.sub(r"\s+", " ", text)
            word = text.split(" ", 1)[0]
            if word == "END" and section:
                section = None
                continue
            if word in ("PINS", "COMPONENTS") and section is None:
                section = word
                continue
            if section == "PINS" and word == "-":
                name = text.split()[1]
                found["pins"][name] = text
            elif section == "COMPONENTS" and word == "-":
                parts = text.split()
                name, master = parts[1], parts[2]
                if any(fnmatch.fnmatch(master, pattern) for pattern in masters):
                    place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    where = place.group(2, 3, 4) if place else None
                    found["macros"][name] = (master, where)
            elif section is None and word == "UNITS":
                found["units"] = text
            elif section is None and word == "DIEAREA":
                found["die"] = text
            elif section is None and word == "ROW":
                found["rows"].append(text)
    return found


def compare(level, frozen, changed):
    faults = []
    if frozen["units"] != changed["units"]:
        faults.append(f"units differ: {frozen['units']} against {changed['units']}")
    if frozen["die"] != changed["die"]:
        faults.append(f"outline differs: {frozen['die']} against {changed['die']}")
    if sorted(frozen["rows"]) != sorted(changed["rows"]):
        faults.append(f"rows differ: {len(frozen['rows'])} frozen, {len(changed['rows'])} now")

    for name in sorted(set(frozen["pins"]) | set(changed["pins"])):
        if name not in changed["pins"]:
            faults.append(f"pin {name} is gone")
        elif name not in frozen["pins"]:
            faults.append(f"pin {name} is new")
        elif frozen["pins"][name] != changed["pins"][name]:
            faults.append(f"pin {name} differs: {changed['pins'][name]}")

    for name in sorted(set(frozen["macros"]) | set(changed["macros"])):
        if name not in changed["macros"]:
            faults.append(f"macro {name} is gone")
        elif name not in frozen["macros"]:
            faults.append(f"macro {name} is new")
        elif frozen["macros"][name] != changed["macros"][name]:
            faults.append(f"macro {name} moved: {frozen['macros'][name]} to {changed['macros'][name]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(MACROS))
    parser.add_argument("frozen", type=Path, help="DEF of the frozen database")
    parser.add_argument("changed", type=Path, help="DEF of the ECO database")
    args = parser.parse_args()

    masters, expected = MACROS[args.level]
    layouts = []
    for path in (args.frozen, args.changed):
        print(f"frozen-check: reading {path}")
        if not path.is_file():
            print(f"frozen-check: FAIL {path} is missing")
            return 1
        layout = read_def(path, masters)
        if layout["die"] is None or not layout["pins"] or not layout["rows"]:
            print(f"frozen-check: FAIL no outline, rows or pins read in {path}")
            return 1
        layouts.append(layout)
    frozen, changed = layouts
    if len(frozen["macros"]) != expected:
        print(f"frozen-check: FAIL {len(frozen['macros'])} macros in the frozen {args.level}, {expected} expected")
        return 1

    faults = compare(args.level, frozen, changed)
    for fault in faults[:20]:
        print(f"frozen-check: {fault}")
    if faults:
        print(f"frozen-check: FAIL {len(faults)} differences from the frozen {args.level}")
        return 1
    print(f"frozen-check: PASS outline, {len(frozen['rows'])} rows, {len(frozen['pins'])} pins and "
          f"{len(frozen['macros'])} macros as frozen")
    return 0


if __name__ == "__main__":
    sys.exit(main())
