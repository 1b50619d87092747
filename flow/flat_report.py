#!/usr/bin/env python3
"""Flat timing summary of the top with its lanes."""

import argparse
import csv
import sys
from pathlib import Path

KINDS = ("across", "inside", "top", "ports")
REGISTER_KINDS = ("across", "inside", "top")
COLUMNS = ["corner", "mode", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
           "setup_register_wns_ps", "hold_register_wns_ps", "setup_port_wns_ps", "hold_port_wns_ps",
           "worst_setup_endpoint", "worst_hold_endpoint", "commit"]
NUMBERS = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
CLOCKS = ("clk", "hclk")
SIGNOFF_CHECKS = {"setup": ("max", "setup"), "hold": ("min", "hold")}


def read_summary(folder):
    """Return the session's figures, or the reason why they can't be used."""
    path = folder / "summary.txt"
    if not path.is_file():
        return None, f"no summary in {folder}"
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if not key or not value:
            return None, f"unreadable line in {path}: {line!r}"
        figures[key] = value
    status = figures.get("exit_status", "?")
    if status == "124":
        return None, f"the session timed out after {figures.get('session_seconds', '?')} s"
    if status != "0" or figures.get("complete") != "yes":
        return None, f"the session stopped (exit {status}), see {folder / 'session.log'}"
    try:
        for key in NUMBERS:
            figures[key] = float(figures[key])
        for check in ("setup", "hold"):
            for kind in KINDS:
                value = figures[f"{check}_{kind}_wns_ps"]
                figures[f"{check}_{kind}_wns_ps"] = None if value == "none" else float(value)
                figures[f"{check}_{kind}_failing"] = int(figures[f"{check}_{kind}_failing"])
        for key in ("partial_drivers", "unannotated_drivers", "lanes"):
            figures[key] = int(figures[key])
        missing = [f"{clock}_{key}" for clock in CLOCKS
                   for key in ("reference", "reference_ps", "top_mean_ps", "all_mean_ps", "top_registers")
                   if f"{clock}_{key}" not in figures]
        if missing:
            raise KeyError(f"no port reference ({', '.join(missing)})")
        figures["worst_setup_endpoint"] = figures["setup_worst_endpoint"]
        figures["worst_hold_endpoint"] = figures["hold_worst_endpoint"]
        for check in ("setup", "hold"):
            registers = [figures[f"{check}_{kind}_wns_ps"] for kind in REGISTER_KINDS
                         if figures[f"{check}_{kind}_wns_ps"] is not None]
            if not registers:
                raise KeyError(f"no register-to-register {check} path")
            figures[f"{check}_register_wns_ps"] = min(registers)
            port = figures[f"{check}_ports_wns_ps"]
            figures[f"{check}_port_wns_ps"] = "none" if port is None else port
    except (KeyError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    return figures, None


def read_endpoints(path):
    """Return [(slack in ps, endpoint, startpoint)] of one flat session's listing."""
    paths = []
    for line in path.read_text().splitlines():
        _, slack, endpoint, startpoint = line.split("\t")
        paths.append((float(slack), endpoint, startpoint))
    return paths


def read_signoff(path, side, role):
    """Return [(slack in ps, endpoint, startpoint)] of one sign-off timing session of the top."""
    paths = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", side, role]:
            paths.append((float(fields[4]) * 1000, fields[5], fields[6]))
    return paths


def worst_by(paths, key):
    """Return {name: worst slack} over the paths, named by key(endpoint, startpoint), None left out."""
    worst = {}
    for slack, endpoint, startpoint in paths:
        name = key(endpoint, startpoint)
        if name is not None and slack < worst.get(name, float("inf")):
            worst[name] = slack
    return worst


def port_of(endpoint, startpoint):
    """The top's port at either end of a path; a register's pin has a slash in its name."""
    if "/" not in startpoint:
        return startpoint
    if "/" not in endpoint:
        return endpoint
    return None


def side_by_side(label, flat, theirs, lines):
    shared = sorted((flat[name], theirs[name], name) for name in flat.keys() & theirs.keys())
    if not shared:
        lines.append(f"{label}: nothing in common")
        return
    changes = sorted(mine - other for mine, other, _ in shared)
    lines.append(f"{label}: {len(shared)} in common, flat minus sign-off "
                 f"{changes[0]:+.1f} to {changes[-1]:+.1f} ps (median {changes[len(changes) // 2]:+.1f})")
    for mine, other, name in shared[:3]:
        lines.append(f"    flat {mine:7.1f}  sign-off {other:7.1f}  {name}")
    worst_theirs = min(theirs, key=theirs.get)
    flat_there = f"{flat[worst_theirs]:.1f}" if worst_theirs in flat else "none"
    lines.append(f"    sign-off's worst {theirs[worst_theirs]:.1f} at {worst_theirs}, flat {flat_there}")


def compare(folder, signoff, corner, mode, lines):
    """Set the flat slacks beside the top's sign-off slacks, by endpoint and by port."""
    table = signoff / mode / corner / "sta.tsv"
    if not table.is_file():
        lines.append(f"{corner} {mode}: not compared, {table} is missing")
        return
    for check, (side, role) in SIGNOFF_CHECKS.items():
        flat = read_endpoints(folder / f"{check}_endpoints.tsv")
        theirs = read_signoff(table, side, role)
        side_by_side(f"{corner} {mode} {check} by endpoint", worst_by(flat, lambda end, start: end),
                     worst_by(theirs, lambda end, start: end), lines)
        side_by_side(f"{corner} {mode} {check} by port", worst_by(flat, port_of), worst_by(theirs, port_of), lines)


def kind_line(figures, check):
    parts = []
    for kind in KINDS:
        worst = figures[f"{check}_{kind}_wns_ps"]
        if worst is not None:
            parts.append(f"{kind} {worst:.1f} ({figures[f'{check}_{kind}_failing']} failing)")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", type=Path, help="one folder for each corner and mode, CORNER-MODE")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--target", required=True, help="make target named in the first line of the table")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--signoff-timing", type=Path, required=True,
                        help="the top's sign-off timing folder, MODE/CORNER/sta.tsv, for comparison only")
    args = parser.parse_args()

    failures = []
    notes = []
    comparison = []
    references = set()
    inputs = set()
    rows = []
    tops = set()
    lanes = set()
    for folder in args.sessions:
        corner, _, mode = folder.name.partition("-")
        figures, problem = read_summary(folder)
        if problem:
            failures.append(f"{corner} {mode}: {problem}")
            rows.append({"corner": corner, "mode": mode, "commit": args.commit,
                         **{column: "n/a" for column in COLUMNS[2:-1]}})
            continue
        figures["commit"] = args.commit
        rows.append({column: figures[column] for column in COLUMNS})
        tops.add((figures["top_netlist"], figures["top_parasitics"]))
        inputs.add(figures.get("gate_inputs", "together"))
        lanes.add((figures["lane_netlist"], figures["lane_parasitics"]))

        print(f"flat-timing: {corner} {mode}: setup {figures['setup_wns_ps']:.1f} ps "
              f"(TNS {figures['setup_tns_ps']:.1f}), hold {figures['hold_wns_ps']:.1f} ps "
              f"(TNS {figures['hold_tns_ps']:.1f}), {figures['session_seconds']} s")
        for check in ("setup", "hold"):
            print(f"flat-timing:   {check} by kind: {kind_line(figures, check)}")
        for clock in CLOCKS:
            print(f"flat-timing:   {clock} ports count from {figures[f'{clock}_reference']} at "
                  f"{figures[f'{clock}_reference_ps']} ps, mean of {figures[f'{clock}_top_registers']} top registers "
                  f"{figures[f'{clock}_top_mean_ps']} ps, of every register {figures[f'{clock}_all_mean_ps']} ps")
            references.add(clock)

        # Judge every figure of the table, ports included
        for check in ("setup", "hold"):
            worst = figures[f"{check}_register_wns_ps"]
            if worst < 0:
                failing = sum(figures[f"{check}_{kind}_failing"] for kind in REGISTER_KINDS)
                failures.append(f"{corner} {mode}: {check} slack {worst:.1f} ps between registers, "
                                f"{failing} ends failing")
            port = figures[f"{check}_ports_wns_ps"]
            if port is not None and port < 0:
                failures.append(f"{corner} {mode}: {check} slack {port:.1f} ps at ports, "
                                f"{figures[f'{check}_ports_failing']} ends failing")

        compare(folder, args.signoff_timing, corner, mode, comparison)

        if figures["top_parasitics"] == "none":
            notes.append(f"{corner} {mode}: the top has no parasitics ({figures['top_netlist']}), "
                         "so this is no sign-off result")
        elif figures["partial_drivers"] > 0:
            failures.append(f"{corner} {mode}: {figures['partial_drivers']} drivers have loads that the "
                            "parasitics do not join to them")
        if figures["unannotated_drivers"] > 0:
            message = f"{corner} {mode}: {figures['unannotated_drivers']} drivers with loads have no parasitics"
            (notes if figures["top_parasitics"] == "none" else failures).append(message)

    # Write the table, naming the target and the inputs in its first line
    source = "; ".join(f"top {netlist} with {spef}" if spef != "none" else f"top {netlist} without parasitics"
                       for netlist, spef in sorted(tops))
    source += "".join(f"; lanes {netlist} with {spef}" for netlist, spef in sorted(lanes))
    source = source or "no session finished"
    if references:
        source += "; port delays count from the top register nearest the mean clock arrival of the top's own registers"
    if inputs:
        source += "; inputs of a gate timed " + " and ".join(sorted(inputs)).replace("_", " ")
    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with args.csv.open("w", newline="") as file:
        file.write(f"# generated by make {args.target} at commit {args.commit}; {source}; "
                   "SRAM Liberty is typical-only, derated by 10%\n")
        writer = csv.DictWriter(file, fieldnames=COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.1f}" if isinstance(value, float) else value for key, value in row.items()})
    print(f"flat-timing: wrote {args.csv}")

    # Print the comparison with the top's sign-off, and keep it beside the sessions
    if comparison:
        listing = args.sessions[0].parent / "comparison.txt"
        listing.write_text("\n".join(comparison) + "\n")
        for line in comparison:
            print(f"flat-timing: against sign-off: {line}")

    for note in notes:
        print(f"flat-timing: note: {note}")
    for failure in failures:
        print(f"flat-timing: FAIL {failure}")
    if failures:
        return 1
    print("flat-timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
