#!/usr/bin/env python3
"""Frozen table of the page-boundary revision"""

import argparse
import re
import sys


def section(lines, title):
    names = []
    inside = False
    for line in lines:
        if line.strip() == title:
            inside = True
            continue
        if inside and re.match(r"^[A-Z]", line):
            break
        fields = line.split()
        if inside and fields and fields[0] != "flop":
            names.append(fields[0])
    return names


def pattern(name):
    # Match a register's bits, with or without escaped brackets
    return re.sub(r"\\?\[\d+\\?\]", "*", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the new flops and the removed cells of the stage's report
    with open(args.report) as handle:
        lines = handle.read().splitlines()
    flops = section(lines, "New flops")
    removed = section(lines, "Cells removed")
    if not flops and not removed:
        print(f"eco_frozen: no new flops and no removed cells in {args.report}")
        return 1
    names = sorted({pattern(name) for name in flops}) + sorted(set(removed))
    print(f"eco_frozen: {len(flops)} new flops as {len(names) - len(set(removed))} patterns, {len(set(removed))} removed cells")

    # Write the table
    quoted = ",\n  ".join('"' + name.replace("\\", "\\\\") + '"' for name in names)
    with open(args.output, "w") as handle:
        handle.write("# Frozen table of the page-boundary revision, written by scripts/eco_frozen.py\n")
        handle.write("# from the ECO stage's report\n\n")
        handle.write("[frozen]\n")
        handle.write('start = "build/cowes_ser/final/cowes_ser.def"\n')
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n')
        handle.write(f"except = [\n  {quoted}\n]\n")
        reason = "macro placement, ports, pins, outline and the clock tree are frozen; the new flops join existing clock leaves"
        if removed:
            reason += ", and the cells listed by name are base gates that the changed logic no longer uses and the stage removed"
        handle.write(f'reason = "{reason}"\n')
    return 0


if __name__ == "__main__":
    sys.exit(main())
