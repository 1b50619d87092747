#!/usr/bin/env python3
"""Placed cells of a routed level by kind."""

import argparse
import collections
import hashlib
import json
import re
import sys

KINDS = (
    ("logic", "Logic", "cells of synthesis"),
    ("registers", "Registers", "flops and latches"),
    ("clock_gates", "Clock gates", "``ICG`` cells and their copies"),
    ("clock_tree", "Clock tree buffers and inverters", ""),
    ("port_buffers", "Port buffers", ""),
    ("repeaters", "Repeaters", ""),
    ("hold", "Hold buffers", ""),
    ("ties", "Tie cells", "``TIEHI``, ``TIELO``"),
)

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
DRIVE = re.compile(r"x\w*$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)$")

# The router names what it inserts by the step that inserted it. Cones that the setup repair
# rebuilds (remap) replace logic of synthesis, so they count as logic.
NUMBERED = re.compile(r"^([a-z_]+?)\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkinv|clkload)_")
INSERTED = {
    "hold": "hold",
    "pad": "hold",
    "lane_clock_delay": "clock_tree",
    "input": "port_buffers",
    "output": "port_buffers",
    "rebuffer": "repeaters",
    "load_slew": "repeaters",
    "max_length": "repeaters",
    "max_cap": "repeaters",
    "split": "repeaters",
    "wire": "repeaters",
    "remap": "logic",
}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.DOTALL)
PLACED = re.compile(r"\+\s*(PLACED|FIXED)\s")


class BadInput(Exception):
    pass


def components(path):
    """Yield name, master and options of every component of a DEF, and check that the file is whole."""
    try:
        handle = open(path)
    except OSError as error:
        raise BadInput(f"cannot open {path}: {error}")
    declared = None
    found = 0
    design_ended = False
    with handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("COMPONENTS "):
                fields = line.split()
                if len(fields) < 2 or not fields[1].isdigit():
                    raise BadInput(f"{path}: cannot read the line {line.strip()!r}")
                declared = int(fields[1])
                break
        if declared is None:
            raise BadInput(f"{path} has no COMPONENTS section")

        # Read statements up to END COMPONENTS, each of which may span lines
        statement = ""
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            if not match:
                raise BadInput(f"{path}: cannot read the component {statement.strip()[:80]!r}")
            found += 1
            yield match.group(1).replace("\\", ""), match.group(2), match.group(3)
            statement = ""
        else:
            raise BadInput(f"{path} ends inside COMPONENTS after {found} of {declared}")

        # Look for the end of the design
        for line in lines:
            if line.startswith("END DESIGN"):
                design_ended = True
    if found != declared:
        raise BadInput(f"{path} declares {declared} components and holds {found}")
    if not design_ended:
        raise BadInput(f"{path} has no END DESIGN line, so it is cut short")


def kind_of(name, master, options):
    """Return the kind of a component and the name prefix that decided it, if any."""
    match = STANDARD_CELL.match(master)
    if not match:
        return "macros", None
    base = DRIVE.sub("", match.group(1))
    if base.startswith(PHYSICAL):
        return "physical", None
    if not PLACED.search(options):
        raise BadInput(f"cell {name} ({master}) is not placed")
    if TIE.match(base):
        return "ties", None

    # Sort the router's cells by prefix
    clock = CLOCK_TREE.match(name)
    if clock:
        return "clock_tree", clock.group(1)
    numbered = NUMBERED.match(name)
    if numbered and numbered.group(1) in INSERTED:
        return INSERTED[numbered.group(1)], numbered.group(1)
    if "SOURCE TIMING" in options:
        raise BadInput(f"cell {name} ({master}) was inserted by the router under a name this script does not know")

    # Sort the cells of synthesis by master
    if REGISTER.match(base):
        return "registers", None
    if CLOCK_GATE.match(base):
        return "clock_gates", None
    return "logic", None


def count_level(path):
    counts = collections.Counter()
    prefixes = collections.defaultdict(collections.Counter)
    for name, master, options in components(path):
        kind, prefix = kind_of(name, master, options)
        counts[kind] += 1
        if prefix:
            prefixes[kind][prefix] += 1
    counts["total"] = sum(counts[key] for key, _, _ in KINDS)
    return counts, prefixes


def report_figure(path, def_path):
    """Return placed_cells of a sign-off report, after checking that the report read this DEF."""
    try:
        with open(path) as handle:
            report = json.load(handle)
        figure = int(report["figures"]["placed_cells"])
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BadInput(f"cannot read placed_cells and inputs of {path}: {error!r}")
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in inputs.values():
        raise BadInput(f"{path} was not taken on {def_path} (its hash is not among the report's inputs)")
    return figure


def print_rst(levels, counts, prefixes):
    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    print("   * - Kind")
    print("     - Cells or name prefixes")
    for label, _ in levels:
        print(f"     - ``{label}``")
    rows = KINDS + (
        ("total", "Total", "``placed_cells``"),
        ("physical", "Not counted", "taps, fill and decap"),
    )
    for key, text, source in rows:
        seen = sorted(set().union(*(prefixes[label][key] for label, _ in levels)))
        sources = ([source] if source else []) + [f"``{prefix}``" for prefix in seen]
        print(f"   * - {text}")
        print(f"     - {', '.join(sources)}")
        for label, _ in levels:
            print(f"     - {counts[label][key]:,}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", default="build/vlsu_lane/final.def")
    parser.add_argument("--lane-report", default="build/signoff/vlsu_lane/report.json")
    parser.add_argument("--top-def", default="build/vlsu/final.def")
    parser.add_argument("--top-report", default="build/signoff/vlsu/report.json")
    parser.add_argument("--rst", action="store_true", help="also print the table for the plan")
    args = parser.parse_args()

    levels = (("vlsu_lane", (args.lane_def, args.lane_report)), ("vlsu", (args.top_def, args.top_report)))
    counts = {}
    prefixes = {}
    failed = False
    for label, (def_path, report_path) in levels:
        # Count the cells of one level
        print(f"size_breakdown: reading {def_path}")
        try:
            counts[label], prefixes[label] = count_level(def_path)
            figure = report_figure(report_path, def_path)
        except BadInput as error:
            print(f"size_breakdown: FAIL {label}: {error}")
            failed = True
            continue
        level = counts[label]
        for key, text, _ in KINDS:
            print(f"size_breakdown: {label:9} {text:34} {level[key]:7d}")
            for prefix, count in sorted(prefixes[label][key].items()):
                print(f"size_breakdown: {label:9}   {prefix:32} {count:7d}")
        print(f"size_breakdown: {label:9} {'not counted: taps, fill and decap':34} {level['physical']:7d}")
        print(f"size_breakdown: {label:9} {'not counted: macros and partitions':34} {level['macros']:7d}")

        # Compare with the sign-off figure
        if level["total"] == figure:
            print(f"size_breakdown: PASS {label} total {level['total']} equals placed_cells of {report_path}")
        else:
            print(f"size_breakdown: FAIL {label} total {level['total']} but placed_cells of {report_path} is {figure}")
            failed = True

    if failed:
        return 1
    if args.rst:
        print_rst(levels, counts, prefixes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
