#!/usr/bin/env python3
"""Size of the routed unit against the plan."""

import argparse
import json
import sys

LANES = 8
ESTIMATE = {"lane": 24000, "top": 18000}
PLAN = {"lane": 22000, "top": 80000}
TOLERANCE = 0.10


def placed_cells(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return int(figures["placed_cells"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"size_check: FAIL cannot read placed_cells of {path}: {error!r}")


def unit(lane, top):
    return LANES * lane + top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default="build/signoff/vlsu_lane/report.json", help="the lane's sign-off report")
    parser.add_argument("--top", default="build/signoff/vlsu/report.json", help="the top's sign-off report")
    args = parser.parse_args()

    # Read the routed levels
    lane = placed_cells(args.lane)
    top = placed_cells(args.top)
    measured = unit(lane, top)
    estimate = unit(ESTIMATE["lane"], ESTIMATE["top"])
    plan = unit(PLAN["lane"], PLAN["top"])
    print(f"size_check: estimate {LANES} x {ESTIMATE['lane']} + {ESTIMATE['top']} = {estimate}")
    print(f"size_check: plan     {LANES} x {PLAN['lane']} + {PLAN['top']} = {plan}")
    print(f"size_check: measured {LANES} x {lane} + {top} = {measured}")

    # Hold the unit to the plan
    share = 100.0 * (measured - plan) / plan
    low, high = round(plan * (1 - TOLERANCE)), round(plan * (1 + TOLERANCE))
    verdict = "PASS" if low <= measured <= high else "FAIL"
    print(f"size_check: {verdict} {measured} is {share:+.1f}% from the plan of {plan} (allowed {low} to {high})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
