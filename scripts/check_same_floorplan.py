#!/usr/bin/env python3
# Floorplan match against the base revision

import argparse
import re
import sys


class Failure(Exception):
    pass


def read_floorplan(path):
    die = None
    pins = []
    macros = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = line.strip()
            elif line.startswith("PINS "):
                section = "pins"
                continue
            elif line.startswith("COMPONENTS "):
                section = "components"
                continue
            elif line.startswith("END "):
                section = None
            if section == "pins":
                pins.append(line.strip())
            elif section == "components":
                match = re.match(r"\s*- (\S+) (fakeram\S*)(.*)", line)
                if match:
                    macros[match.group(1)] = (match.group(2), match.group(3).strip())
    if die is None or not pins or not macros:
        raise Failure(f"{path} lacks a die area, pins or SRAM macros")
    return die, pins, macros


def main():
    parser = argparse.ArgumentParser(description="Hold a DEF to the die, pins and macro places of the base.")
    parser.add_argument("--reference", required=True, help="the base revision's final DEF")
    parser.add_argument("--def", dest="design", required=True, help="the DEF to check")
    arguments = parser.parse_args()

    try:
        print(f"check_same_floorplan: reading {arguments.reference} and {arguments.design}")
        reference = read_floorplan(arguments.reference)
        design = read_floorplan(arguments.design)
    except (Failure, OSError) as error:
        print(f"check_same_floorplan: cannot check: {error}")
        return 2

    faults = []
    if design[0] != reference[0]:
        faults.append(f"die {design[0]} differs from the base's {reference[0]}")
    if design[1] != reference[1]:
        changed = sum(1 for a, b in zip(design[1], reference[1]) if a != b)
        faults.append(f"pins differ: {len(design[1])} lines against {len(reference[1])}, {changed} changed")
    for name in sorted(set(reference[2]) | set(design[2])):
        if reference[2].get(name) != design[2].get(name):
            faults.append(f"macro {name}: {design[2].get(name)} against the base's {reference[2].get(name)}")
    print(f"check_same_floorplan: {len(design[1])} pin lines and {len(design[2])} macros compared")

    for fault in faults:
        print(f"check_same_floorplan:   {fault}")
    if faults:
        print(f"check_same_floorplan: FAILED, {len(faults)} faults")
        return 1
    print("check_same_floorplan: ok, die, pins and macro places equal the base's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
