#!/usr/bin/env python3
"""Hold margin of a routed design before and after the hold ECO."""

import argparse
import collections
import glob
import os
import sys

SESSIONS = ["ff_func", "ff_shift", "ss_func", "ss_shift"]
CLASSES = ["input_port", "output_port", "shift_path", "register", "sram_pin"]


def read_table(path):
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if len(lines) < 2:
        raise ValueError(f"{path}: no figures")
    header = lines[0]
    rows = []
    for fields in lines[1:]:
        if len(fields) != len(header):
            raise ValueError(f"{path}: cannot read the line {fields}")
        rows.append(dict(zip(header, fields)))
    return rows


def count_under(paths, target):
    names = set()
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise ValueError(f"{path}:{number}: cannot read the line")
                if float(fields[0]) < target:
                    names.add(fields[1])
    return len(names)


def session_figures(prefix):
    figures = {}
    for session in SESSIONS:
        row = read_table(f"{prefix}_{session}.tsv")[0]
        classes = {}
        for entry in read_table(f"{prefix}_{session}.classes"):
            classes[entry["class"]] = (int(entry["under_target"]), entry["worst_ps"])
        if set(classes) != set(CLASSES):
            raise ValueError(f"{prefix}_{session}.classes: classes {sorted(classes)}")
        figures[session] = (float(row["setup_ps"]), float(row["hold_ps"]), int(row["under_target"]), classes)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margin", type=float, required=True, help="hold margin asked at sign-off (ps)")
    parser.add_argument("--target", type=float, default=7.0, help="the stage's repair target (ps)")
    parser.add_argument("--count", nargs="+", help="count the endpoints under the target in these lists")
    parser.add_argument("--before", help="timing sessions of the routed design")
    parser.add_argument("--after", help="timing sessions of the repaired design")
    parser.add_argument("--cells", help="folder with the rounds' cell lists")
    parser.add_argument("--watch", help="prefix of the slack at the repaired endpoints, before and after")
    parser.add_argument("--output", help="summary file")
    args = parser.parse_args()

    if args.count:
        try:
            print(count_under(args.count, args.target))
        except (OSError, ValueError) as error:
            print(f"hold_margin: {error}", file=sys.stderr)
            return 2
        return 0

    try:
        before = session_figures(args.before)
        after = session_figures(args.after)
        cells = []
        if args.cells:
            for path in sorted(glob.glob(os.path.join(args.cells, "hold_*_cells.tsv"))):
                cells.extend(read_table(path))
    except (OSError, ValueError) as error:
        print(f"hold_margin: {error}")
        return 1

    lines = ["session   setup_before  setup_after  hold_before  hold_after  under_before  under_after"]
    failed = []
    for session in SESSIONS:
        setup_before, hold_before, under_before, _ = before[session]
        setup_after, hold_after, under_after, _ = after[session]
        lines.append(f"{session:9} {setup_before:12.1f} {setup_after:12.1f} {hold_before:12.1f} {hold_after:11.1f}"
                     f" {under_before:13d} {under_after:12d}")
        if hold_after < args.margin:
            failed.append(f"{session} hold {hold_after:.1f} ps under {args.margin:.1f}")
        if setup_after < 0:
            failed.append(f"{session} setup {setup_after:.1f} ps")

    lines.append("")
    lines.append("endpoints under the target by class, before and after")
    lines.append("session   " + "  ".join(f"{name:>17}" for name in CLASSES))
    for session in SESSIONS:
        shown = []
        for name in CLASSES:
            count_before, worst_before = before[session][3][name]
            count_after, _ = after[session][3][name]
            shown.append(f"{count_before:4d} ({worst_before:>5}) {count_after:3d}")
        lines.append(f"{session:9} " + "  ".join(f"{text:>17}" for text in shown))

    lines.append("")
    lines.append("delay cells by class")
    by_class = collections.defaultdict(list)
    for row in cells:
        by_class[row["class"]].append(float(row["distance_um"]))
    for name in CLASSES:
        gaps = by_class.get(name, [])
        if gaps:
            lines.append(f"{name:12} {len(gaps):5d} cells, {sum(gaps) / len(gaps):5.1f} um from the sink on average,"
                         f" {max(gaps):5.1f} um at most")
        else:
            lines.append(f"{name:12} {0:5d} cells")
    lines.append(f"{'all':12} {len(cells):5d} cells")

    if cells and args.watch:
        try:
            watched = {}
            for side in ("before", "after"):
                for session in ("ss_func", "ff_func"):
                    for row in read_table(f"{args.watch}_{side}_{session}.watch"):
                        watched[(side, session, row["endpoint"])] = (float(row["setup_ps"]), float(row["hold_ps"]))
        except (OSError, ValueError) as error:
            print(f"hold_margin: {error}")
            return 1
        lines.append("")
        lines.append("repaired endpoints by class: worst setup at SS and worst hold at FF (ps), before and after,")
        lines.append("and the largest setup loss at SS on one endpoint")
        lines.append(f"{'class':12} {'ends':>5} {'setup_before':>13} {'setup_after':>12} {'loss':>6} {'hold_before':>12} {'hold_after':>11}")
        ends_of = collections.defaultdict(set)
        for row in cells:
            ends_of[row["class"]].add(row["endpoint"])
        for name in CLASSES:
            ends = sorted(ends_of.get(name, []))
            if not ends:
                continue
            try:
                setup_before = [watched[("before", "ss_func", end)][0] for end in ends]
                setup_after = [watched[("after", "ss_func", end)][0] for end in ends]
                hold_before = [watched[("before", "ff_func", end)][1] for end in ends]
                hold_after = [watched[("after", "ff_func", end)][1] for end in ends]
            except KeyError as missing:
                print(f"hold_margin: no slack at the repaired endpoint {missing}")
                return 1
            loss = max(before - after for before, after in zip(setup_before, setup_after))
            lines.append(f"{name:12} {len(ends):5d} {min(setup_before):13.1f} {min(setup_after):12.1f} {loss:6.1f}"
                         f" {min(hold_before):12.1f} {min(hold_after):11.1f}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    for item in failed:
        print(f"hold_margin: {item}")
    if failed:
        return 1
    print(f"hold_margin: hold at least {args.margin:.1f} ps and setup met in every session")
    return 0


if __name__ == "__main__":
    sys.exit(main())
