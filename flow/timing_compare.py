#!/usr/bin/env python3
"""Router against sign-off slack"""

import argparse
import statistics
import sys

CLASSES = ["between registers", "from inputs", "to outputs", "into lane pins"]


def classify(start, end):
    if end.startswith("u_lane") and "/" in end and "." not in end.split("/")[0]:
        return "into lane pins"
    if "/" not in end:
        return "to outputs"
    if "/" not in start:
        return "from inputs"
    return "between registers"


def read_router(path):
    """Endpoint slacks in ps from the router's summary report."""
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or not fields[1].startswith("(") or not fields[3].startswith("("):
                continue
            start, _, end, _, slack = fields
            try:
                value = float(slack)
            except ValueError:
                sys.exit(f"timing_compare: FAIL unparsed line in {path}: {line.strip()}")
            if end not in found or value < found[end][0]:
                found[end] = (value, start)
    if not found:
        sys.exit(f"timing_compare: FAIL no endpoints in {path}")
    return found


def read_signoff(path, side):
    """Endpoint slacks in ps from a sign-off run's table of one mode and corner."""
    found = {}
    check = {"max": "setup", "min": "hold"}[side]
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side or fields[2] != check:
                continue
            value = float(fields[4]) * 1000.0
            end, start = fields[5], fields[6]
            if end not in found or value < found[end][0]:
                found[end] = (value, start)
    if not found:
        sys.exit(f"timing_compare: FAIL no {check} endpoints in {path}")
    return found


def compare(router, signoff, count):
    """Per class: endpoints, mean and worst of router minus sign-off, over sign-off's worst endpoints."""
    worst = sorted(signoff, key=lambda end: signoff[end][0])[:count]
    rows = {}
    missing = 0
    for end in worst:
        if end not in router:
            missing += 1
            continue
        value, start = signoff[end]
        rows.setdefault(classify(start, end), []).append(router[end][0] - value)
    return rows, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True)
    parser.add_argument("--signoff", required=True, help="sta.tsv of one mode and corner")
    parser.add_argument("--side", choices=["max", "min"], required=True)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    router = read_router(args.router)
    signoff = read_signoff(args.signoff, args.side)
    rows, missing = compare(router, signoff, args.count)
    if missing:
        sys.exit(f"timing_compare: FAIL {missing} of sign-off's {args.count} worst endpoints are not in {args.router}")

    # Print one row a class, and all
    print(f"{args.label}: {args.side} slack, router minus sign-off, at sign-off's {args.count} worst endpoints (ps)")
    print(f"{'class':20s} {'ends':>5s} {'mean':>8s} {'worst':>8s} {'least':>8s}")
    everything = []
    for name in CLASSES:
        values = rows.get(name, [])
        everything += values
        if not values:
            print(f"{name:20s} {0:5d} {'-':>8s} {'-':>8s} {'-':>8s}")
            continue
        worst = max(values, key=abs)
        print(f"{name:20s} {len(values):5d} {statistics.mean(values):+8.1f} {worst:+8.1f} {min(values, key=abs):+8.1f}")
    worst = max(everything, key=abs)
    print(f"{'all':20s} {len(everything):5d} {statistics.mean(everything):+8.1f} {worst:+8.1f} {min(everything, key=abs):+8.1f}")
    print(f"worst slack: router {min(v[0] for v in router.values()):+.1f}, sign-off {min(v[0] for v in signoff.values()):+.1f}")


if __name__ == "__main__":
    main()
