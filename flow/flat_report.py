#!/usr/bin/env python3
"""Flat timing summary of the top with its lanes."""

import argparse
import csv
import sys
from pathlib import Path

# Checks judged at each corner; setup at FF is printed for information only
# Only paths from register to register are judged. A port's budget counts from the mean clock arrival of
# the registers, which a flat session takes over the lanes' registers too, so port paths are judged by the
# top's sign-off run, which sees the lanes as blocks, and are only reported here.
JUDGED = {"SS": ("setup", "hold"), "FF": ("hold",)}
KINDS = ("across", "inside", "top", "ports")
REGISTER_KINDS = ("across", "inside", "top")
COLUMNS = ["corner", "mode", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
           "setup_register_wns_ps", "hold_register_wns_ps", "setup_port_wns_ps", "hold_port_wns_ps",
           "worst_setup_endpoint", "worst_hold_endpoint", "commit"]
NUMBERS = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]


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
    args = parser.parse_args()

    failures = []
    notes = []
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
        lanes.add((figures["lane_netlist"], figures["lane_parasitics"]))

        print(f"flat-timing: {corner} {mode}: setup {figures['setup_wns_ps']:.1f} ps "
              f"(TNS {figures['setup_tns_ps']:.1f}), hold {figures['hold_wns_ps']:.1f} ps "
              f"(TNS {figures['hold_tns_ps']:.1f}), {figures['session_seconds']} s")
        for check in ("setup", "hold"):
            print(f"flat-timing:   {check} by kind: {kind_line(figures, check)}")

        judged = JUDGED.get(corner, ("setup", "hold"))
        for check in ("setup", "hold"):
            worst = figures[f"{check}_register_wns_ps"]
            if worst < 0:
                failing = sum(figures[f"{check}_{kind}_failing"] for kind in REGISTER_KINDS)
                message = f"{corner} {mode}: {check} slack {worst:.1f} ps between registers, {failing} ends failing"
                if check in judged:
                    failures.append(message)
                else:
                    notes.append(message + " (not judged at this corner)")
            port = figures[f"{check}_ports_wns_ps"]
            if port is not None and port < 0:
                notes.append(f"{corner} {mode}: {check} slack {port:.1f} ps at ports "
                             f"({figures[f'{check}_ports_failing']} failing), judged by the top's sign-off run")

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
    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with args.csv.open("w", newline="") as file:
        file.write(f"# written by make {args.target}; {source}; SRAM Liberty is typical-only, "
                   "derated by 10%\n")
        writer = csv.DictWriter(file, fieldnames=COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.1f}" if isinstance(value, float) else value for key, value in row.items()})
    print(f"flat-timing: wrote {args.csv}")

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
