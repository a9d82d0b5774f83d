#!/usr/bin/env python3
# Feed points of the chip's grid on the block's M9 straps

import argparse
import math
import re
import sys

HEADER = """# Feed points of the chip's grid on the M9 straps, {pitch:g} um apart on each
# rail, as the integration notes state. Written by scripts/feed_points.py
# from the final DEF; make check-feed fails when this file is out of date.
"""


class Failure(Exception):
    pass


def read_straps(path, layer):
    """Return the die's size and, for each supply net, its straps as (x, y0, y1) in um."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        raise Failure(f"{path} lacks UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    straps = {}
    for net in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, net):
            if x0 != x1:
                raise Failure(f"{path}: a {layer} strap of {name} is not vertical")
            low, high = sorted((int(y0) / scale, int(y1) / scale))
            straps.setdefault(name, []).append((int(x0) / scale, low, high))
    size = (int(die.group(3)) / scale, int(die.group(4)) / scale)
    return size, straps


def feed_points(straps, size, pitch, shift):
    """Take the strap nearest each column of a grid centred on the die, and points along it."""
    columns = math.ceil(size[0] / pitch)
    rows = math.ceil(size[1] / pitch)
    x0 = (size[0] - pitch * (columns - 1) - pitch / 2) / 2 + shift
    y0 = (size[1] - pitch * (rows - 1)) / 2
    points = []
    for column in range(columns):
        x, low, high = min(straps, key=lambda strap: abs(strap[0] - (x0 + pitch * column)))
        for row in range(rows):
            y = y0 + pitch * row
            if low <= y <= high:
                points.append((x, y))
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description="Write the feed points of the chip's grid for the IR drop check.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--pitch", type=float, default=50.0, help="pitch of each rail's feed points in um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="only compare with the output file")
    arguments = parser.parse_args()

    try:
        print(f"feed_points: reading {arguments.def_file}")
        size, straps = read_straps(arguments.def_file, arguments.layer)
        for net in ("VDD", "VSS"):
            if not straps.get(net):
                raise Failure(f"{net} has no {arguments.layer} straps")
    except (Failure, OSError) as error:
        print(f"feed_points: cannot write: {error}")
        return 2

    # Stagger the rails in rows centred on the die: each VSS point sits half
    # a pitch east of a VDD point.
    lines = [HEADER.format(pitch=arguments.pitch).rstrip("\n"), "[power]"]
    for net, shift in (("VDD", 0.0), ("VSS", arguments.pitch / 2)):
        points = feed_points(straps[net], size, arguments.pitch, shift)
        print(f"feed_points: {net}: {len(points)} points on {len(straps[net])} straps")
        entries = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
    text = "\n".join(lines) + "\n"

    if arguments.check:
        try:
            with open(arguments.output) as existing:
                current = existing.read() == text
        except OSError:
            current = False
        print(f"feed_points: {arguments.output} is {'current' if current else 'out of date'}")
        return 0 if current else 1
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"feed_points: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
