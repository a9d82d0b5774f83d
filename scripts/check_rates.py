#!/usr/bin/env python3
# Sustained rate and latency check

import argparse
import json
import re
import sys

# Figures of the bench, their bound and whether the bound is a floor
PER_LANE = "per_lane"
GOALS = [
    ("bench_inline_beats_per_kcycle", 1000, "min"),
    ("bench_references_per_kcycle", 1000, "min"),
    ("bench_scalar_fields_per_kcycle", PER_LANE, "min"),
    ("bench_first_descriptor_cycles", 13, "max"),
]
SCALARS_PER_LANE = 1000


class Failure(Exception):
    pass


def read_lanes(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r"parameter\s+int\s+NUM_LANES\s*=\s*(\d+)", text)
    if not match:
        raise Failure(f"{path} sets no NUM_LANES")
    return int(match.group(1))


def read_figures(path):
    with open(path) as report:
        figures = json.load(report).get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Check the bench's rates and latency at the chosen lane count.")
    parser.add_argument("--report", required=True, help="report.json of a sign-off run that ran the bench")
    parser.add_argument("--top", required=True, help="top-level RTL, which sets NUM_LANES")
    arguments = parser.parse_args()

    try:
        lanes = read_lanes(arguments.top)
        print(f"check_rates: NUM_LANES = {lanes}, reading {arguments.report}")
        figures = read_figures(arguments.report)
    except (Failure, OSError, ValueError) as error:
        print(f"check_rates: cannot check: {error}")
        return 2

    # Take the worst run of each figure where the bench ran it more than once.
    failures = 0
    for name, bound, kind in GOALS:
        if bound == PER_LANE:
            bound = SCALARS_PER_LANE * lanes
        worst_name = name.replace("bench_", f"bench_{kind}_", 1)
        value = figures.get(worst_name, figures.get(name))
        if not isinstance(value, (int, float)):
            print(f"check_rates: {name}: FAILED, not in the report")
            failures += 1
            continue
        met = value >= bound if kind == "min" else value <= bound
        relation = "at least" if kind == "min" else "at most"
        print(f"check_rates: {name}: {'ok' if met else 'FAILED'}, {value:g} against {relation} {bound:g}")
        failures += not met

    print(f"check_rates: {len(GOALS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
