#!/usr/bin/env python3
# Pin order file

import argparse
import fnmatch
import math
import re
import sys

import check_floorplan as floorplan

# The base's frozen die outline (um), and the placement site that rounds
# its margin
DIE_WIDTH = 342.954
DIE_HEIGHT = 230.040
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054

# Edges of the descriptor banks and of the staging buffer in the macro plan
# (flow/plan.tcl) of the base's outline, where the pin spans start and end.
# The macro channels step later moves the banks by up to COWES_MACRO_GAP, so
# the placed banks do not give these figures. Another outline passes its own.
BANK_WEST = 246.186
STAGING_WEST = 77.544
STAGING_EAST = 170.856

# Routing tracks of the pin layers (um): M5 for north and south, M4 for west
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
DBU = 1000


def die_margin(settings):
    margin = float(settings["COWES_DIE_MARGIN"])
    while (abs(margin / ROW_HEIGHT - round(margin / ROW_HEIGHT)) > 1e-6
           or abs(margin / SITE_WIDTH - round(margin / SITE_WIDTH)) > 1e-6):
        margin = round((margin + 0.001) * 1000) / 1000.0
    return margin


def read_ports(path, top):
    with open(path) as source:
        text = re.sub(r"//.*", "", source.read())
    header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, re.S)
    if not header:
        raise floorplan.Failure(f"{path} has no module {top}")
    ports = []
    pattern = r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, header.group(0)):
        if high:
            first, last = sorted((int(high), int(low)))
            ports.extend((f"{name}[{bit}]", direction) for bit in range(first, last + 1))
        else:
            ports.append((name, direction))
    if not ports:
        raise floorplan.Failure(f"{path} declares no ports on {top}")
    return ports


def scan_ports(settings):
    chains = int(settings["COWES_SCAN_CHAINS"])
    ports = [("scan_en", "input")]
    ports += [(f"scan_in[{chain}]", "input") for chain in range(chains)]
    ports += [(f"scan_out[{chain}]", "output") for chain in range(chains)]
    return ports


# Indexes read as numbers, as the flow's natural_key does
def natural_key(name):
    return "".join(f"{int(token):06d}" if token.isdigit() else token for token in re.findall(r"\d+|\D+", name))


def select(names, patterns):
    found = []
    for pattern in patterns:
        group = sorted((name for name in names if fnmatch.fnmatchcase(name, pattern)), key=natural_key)
        if not group:
            raise floorplan.Failure(f"no port matches {pattern}")
        found.extend(group)
    return found


# Round to the nanometre, then to the nearest track with ties upward, as the
# pin placer does
def snap(value, layer):
    offset, pitch = (round(number * DBU) for number in TRACKS[layer])
    steps = (round(value * DBU) - offset) / pitch
    return (math.floor(steps + 0.5) * pitch + offset) / DBU


def groups(margin, outline):
    die_width, die_height, bank_west, staging_west, staging_east = outline
    core_x0, core_y0 = margin, margin
    core_x1, core_y1 = (round((size - margin) * DBU) / DBU for size in (die_width, die_height))
    middle = (core_y0 + core_y1) / 2
    return [
        ("north", ["m_axi_ar*", "m_axi_r*valid", "m_axi_rready", "m_axi_rresp*", "m_axi_rlast", "m_axi_rdata*"],
         core_x0 + 5, bank_west - 5),
        ("south", ["s_axi_ar*", "s_axi_rdata*", "s_axi_rresp*", "s_axi_rlast", "s_axi_rid*", "s_axi_rvalid",
                   "s_axi_rready"], staging_west - 10, staging_east + 10),
        ("south", ["desc_*"], bank_west + 2, core_x1 - 2),
        ("west", ["req_*"], middle + 4, core_y1 - 2),
        ("west", ["core_clk", "core_rst_n", "ring_clk", "ring_rst_n"], middle - 2, middle + 2),
        ("west", ["ring_in_*", "ring_out_*"], core_y0 + 30, middle - 4),
        ("west", ["scan_en", "scan_in*", "scan_out*"], core_y0 + 2, core_y0 + 28),
    ]


def pin_rows(names, settings, outline):
    layers = {"north": settings["COWES_PIN_LAYER_NS"], "south": settings["COWES_PIN_LAYER_NS"],
              "west": settings["COWES_PIN_LAYER_WEST"]}
    rows = []
    placed = set()
    for edge, patterns, start, end in groups(die_margin(settings), outline):
        group = select(names, patterns)
        pitch = (end - start) / len(group)
        for index, name in enumerate(group):
            if name in placed:
                raise floorplan.Failure(f"{name} falls in two groups")
            placed.add(name)
            position = snap(start + (index + 0.5) * pitch, layers[edge])
            rows.append({"port": name, "edge": edge, "layer": layers[edge], "pitch": pitch, "position": position})
        print(f"pin_order: {len(group)} pins on the {edge} edge from {start:.3f} to {end:.3f} um")
    missing = sorted(set(names) - placed, key=natural_key)
    if missing:
        raise floorplan.Failure(f"{len(missing)} ports fall in no group, such as {missing[0]}")
    for edge in ("north", "south", "west"):
        along = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["position"])
        for order, row in enumerate(along, 1):
            row["order"] = order
        for earlier, later in zip(along, along[1:]):
            if later["position"] - earlier["position"] < 1e-6:
                raise floorplan.Failure(f"{earlier['port']} and {later['port']} share a track")
    return sorted(rows, key=lambda row: (["north", "south", "west"].index(row["edge"]), row["order"]))


def main():
    parser = argparse.ArgumentParser(description="Write the pin order file from the top module's ports.")
    parser.add_argument("--rtl", default="rtl/cowes_ser.sv", help="source of the top module")
    parser.add_argument("--top", default="cowes_ser", help="top module")
    parser.add_argument("--config", default=None, action="append",
                        help="flow settings (config.mk, then a level's own file)")
    parser.add_argument("--output", default="flow/pin_order.tsv", help="pin order file to write")
    parser.add_argument("--die", nargs=2, type=float, default=[DIE_WIDTH, DIE_HEIGHT], metavar=("WIDTH", "HEIGHT"),
                        help="die outline (um)")
    parser.add_argument("--bank-west", type=float, default=BANK_WEST, help="west edge of the descriptor banks (um)")
    parser.add_argument("--staging", nargs=2, type=float, default=[STAGING_WEST, STAGING_EAST], metavar=("WEST", "EAST"),
                        help="west and east edges of the staging buffer (um)")
    arguments = parser.parse_args()
    outline = (*arguments.die, arguments.bank_west, *arguments.staging)

    try:
        settings = floorplan.read_settings(arguments.config or ["flow/config.mk"])
        ports = read_ports(arguments.rtl, arguments.top)
        declared = {name for name, _ in ports}
        added = [port for port in scan_ports(settings) if port[0] not in declared]
        print(f"pin_order: {len(ports)} ports in {arguments.rtl}, {len(added)} scan ports added")
        rows = pin_rows([name for name, _ in ports + added], settings, outline)
    except (floorplan.Failure, OSError, KeyError, ValueError) as error:
        print(f"pin_order: cannot write: {error}")
        return 2

    command = " ".join(["python3", "scripts/pin_order.py"] + sys.argv[1:])
    with open(arguments.output, "w") as output:
        output.write(f"# Generated by {command}; edit the generator, not this file.\n")
        output.write("port\tedge\torder\tlayer\tpitch_um\tposition_um\n")
        for row in rows:
            output.write(f"{row['port']}\t{row['edge']}\t{row['order']}\t{row['layer']}\t"
                         f"{row['pitch']:.4f}\t{row['position']:.3f}\n")
    print(f"pin_order: {len(rows)} pins written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
