#!/usr/bin/env python3
"""Size of the routed unit: eight lanes and the top's own cells against the planned count."""

import argparse
import json
import sys

PLANNED = 210000
TOLERANCE = 0.10
LANES = 8


def placed_cells(path):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"size_check: FAIL cannot read the figures of {path}: {error}")
    if "placed_cells" not in figures:
        sys.exit(f"size_check: FAIL {path} has no placed_cells figure")
    return int(figures["placed_cells"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default="build/signoff/vlsu_lane/report.json", help="the lane's sign-off report")
    parser.add_argument("--top", default="build/signoff/vlsu/report.json", help="the top's sign-off report")
    args = parser.parse_args()

    # Add the lanes' and the top's own placed cells
    lane = placed_cells(args.lane)
    top = placed_cells(args.top)
    total = LANES * lane + top
    print(f"size_check: lane {lane}, top {top}, total {LANES} x {lane} + {top} = {total}")

    # Hold the total to the plan
    low, high = PLANNED * (1 - TOLERANCE), PLANNED * (1 + TOLERANCE)
    share = 100.0 * (total - PLANNED) / PLANNED
    if low <= total <= high:
        print(f"size_check: PASS {total} is {share:+.1f}% from the planned {PLANNED}")
        return
    print(f"size_check: FAIL {total} is {share:+.1f}% from the planned {PLANNED} (at most {100 * TOLERANCE:.0f}%)")
    sys.exit(1)


if __name__ == "__main__":
    main()
