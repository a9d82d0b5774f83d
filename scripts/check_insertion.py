#!/usr/bin/env python3
# Clock insertion delay check

import argparse
import sys
from collections import defaultdict

from check_floorplan import read_settings

COLUMNS = ["corner", "kind", "pin", "early_ps", "late_ps"]
KINDS = ("register", "macro")


class Failure(Exception):
    pass


def read_report(path):
    rows = []
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path} does not start with the columns {' '.join(COLUMNS)}")
        for number, line in enumerate(report, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[1] not in KINDS:
                raise Failure(f"{path}, line {number}: cannot read '{line.strip()}'")
            try:
                early, late = float(fields[3]), float(fields[4])
            except ValueError:
                raise Failure(f"{path}, line {number}: arrival is not a number")
            rows.append((fields[0], fields[1], fields[2], early, late))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check the clock insertion delay to every sink at every corner.")
    parser.add_argument("--report", required=True, help="arrival at each sink, written by the flow")
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings (config.mk, then a level's own file)")
    parser.add_argument("--corners", default="slow,fast", help="corners that must all be present")
    parser.add_argument("--kinds", default=",".join(KINDS), help="kinds of sink that must all be present")
    parser.add_argument("--no-limit", action="store_true", help="measure only, for a clock without a cap")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        if arguments.no_limit:
            limit = None
        elif "COWES_INSERTION_LIMIT" not in settings:
            raise Failure("the flow settings lack COWES_INSERTION_LIMIT")
        else:
            limit = float(settings["COWES_INSERTION_LIMIT"])
        print(f"check_insertion: reading {arguments.report}")
        rows = read_report(arguments.report)
    except (Failure, OSError, ValueError) as error:
        print(f"check_insertion: cannot check: {error}")
        return 2

    # The insertion delay is the arrival midway between early and late.
    sinks = defaultdict(lambda: defaultdict(set))
    worst = {}
    for corner, kind, pin, early, late in rows:
        sinks[corner][kind].add(pin)
        insertion = (early + late) / 2
        if corner not in worst or insertion > worst[corner][0]:
            worst[corner] = (insertion, pin)

    faults = []
    for corner in arguments.corners.split(","):
        if corner not in sinks:
            faults.append(f"no sinks at the {corner} corner")
            continue
        for kind in arguments.kinds.split(","):
            if not sinks[corner][kind]:
                faults.append(f"no {kind} sinks at the {corner} corner")
        insertion, pin = worst[corner]
        registers, macros = len(sinks[corner]["register"]), len(sinks[corner]["macro"])
        print(f"check_insertion: {corner}: {registers} registers and {macros} SRAM clock pins, "
              f"largest insertion delay {insertion:.1f} ps at {pin}")
        if limit is not None and insertion > limit:
            faults.append(f"{insertion:.1f} ps at {pin} at the {corner} corner is over {limit:.0f} ps")
    counts = {corner: sum(len(pins) for pins in kinds.values()) for corner, kinds in sinks.items()}
    if len(set(counts.values())) > 1:
        faults.append(f"the corners have different sinks: {counts}")

    for fault in faults:
        print(f"check_insertion:   {fault}")
    if faults:
        print(f"check_insertion: FAILED, {len(faults)} faults")
        return 1
    largest = max(insertion for insertion, pin in worst.values())
    bound = "no limit" if limit is None else f"limit {limit:.0f} ps"
    print(f"check_insertion: ok, largest insertion delay {largest:.1f} ps, {bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
