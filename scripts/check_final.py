#!/usr/bin/env python3
# Final layout checks

import argparse
import os
import re
import sys
from collections import defaultdict

import check_floorplan as floorplan

SLVT_SUFFIX = "_SL"
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
PIN_ORDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "pin_order.tsv")
PIN_ORDER_COLUMNS = ("port", "edge", "order", "layer", "position_um")
# A pin may sit this far (um) from its position in the pin order file.
PIN_POSITION_TOLERANCE = 0.01


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    for section, words in floorplan.def_statements(path):
        if section is None and words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif section is None and words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section is None and words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            design["rows"].append((x, y, x + count * step, words[2]))
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["x"], component["y"] = float(words[index + 2]), float(words[index + 3])
                    component["orient"] = words[index + 5]
            design["components"][floorplan.unescape(words[1])] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else words[1], "special": "SPECIAL" in words}
            if "LAYER" in words:
                pin["layer"] = words[words.index("LAYER") + 1]
            if "DIRECTION" in words:
                pin["direction"] = words[words.index("DIRECTION") + 1]
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    pin["x"], pin["y"] = float(words[index + 2]), float(words[index + 3])
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            # The connections come before the first attribute; the wiring after it
            # holds points that read like connections.
            ending = words.index("+") if "+" in words else len(words)
            text = " ".join(words[2:ending])
            connections = []
            for inside in re.findall(r"\(\s*([^()]*?)\s*\)", text):
                parts = inside.split()
                if len(parts) == 2:
                    connections.append((floorplan.unescape(parts[0]) if parts[0] != "PIN" else "PIN", parts[1]))
            design["nets"][words[1]] = connections
    for key in ("dbu", "die"):
        if key not in design:
            raise floorplan.Failure(f"{path} has no {key.upper()}")
    if not design["rows"] or not design["components"]:
        raise floorplan.Failure(f"{path} has no rows or no components")
    return design


def read_pin_order(path):
    rows = []
    header = None
    with open(path) as order_file:
        for line in order_file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                missing = [column for column in PIN_ORDER_COLUMNS if column not in header]
                if missing:
                    raise floorplan.Failure(f"{path} has no column {missing[0]}")
                continue
            if len(fields) != len(header):
                raise floorplan.Failure(f"{path}: {len(fields)} fields in {line.strip()!r}")
            row = dict(zip(header, fields))
            row["order"], row["position_um"] = int(row["order"]), float(row["position_um"])
            rows.append(row)
    if not rows:
        raise floorplan.Failure(f"{path} lists no pins")
    return rows


class Checker(floorplan.Checker):
    def result(self, name, faults, summary):
        if faults:
            self.failures.append(name)
            print(f"check_final: {name}: FAILED, {summary}")
            for fault in faults[:20]:
                print(f"check_final:   {fault}")
            if len(faults) > 20:
                print(f"check_final:   and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"check_final: {name}: ok, {summary}")

    def check_final_utilization(self):
        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 - y0) / self.dbu ** 2
        cells = macros = 0.0
        for component in self.design["components"].values():
            master = self.master(component)
            area = master["width"] * master["height"]
            if master["class"].startswith("BLOCK"):
                macros += area
            elif master["class"] != "CORE SPACER":
                cells += area
        utilization = 100 * (cells + macros) / core_area
        limit = 100 * float(self.setting("COWES_UTILIZATION"))
        faults = [] if abs(utilization - limit) <= 1.0 else [f"{utilization:.1f}% is not within a point of {limit:.0f}%"]
        self.result("utilization", faults, f"{utilization:.1f}% of {core_area:.0f} um2 "
                    f"({cells:.0f} um2 of cells and taps, {macros:.0f} um2 of macros, no fill), target {limit:.0f}%")

    def check_slvt(self):
        total = slvt = 0
        for component in self.design["components"].values():
            master = self.master(component)
            if not master["class"].startswith("CORE") or master["class"] in PHYSICAL_CLASSES:
                continue
            total += 1
            if component["master"].endswith(SLVT_SUFFIX):
                slvt += 1
        if not total:
            raise floorplan.Failure("the layout holds no logic cells")
        share = 100 * slvt / total
        limit = 100 * float(self.setting("COWES_SLVT_SHARE"))
        faults = [f"{share:.1f}% is over {limit:.0f}%"] if share > limit else []
        self.result("SLVT share", faults, f"{slvt} of {total} cells, {share:.1f}%, limit {limit:.0f}%")

    def check_pin_order(self, rows, name):
        dx0, dy0, dx1, dy1 = self.design["die"]
        edge_tolerance = 1.0 * self.dbu
        pins = {port: pin for port, pin in self.design["pins"].items() if not pin["special"]}
        listed = {row["port"] for row in rows}
        faults = [f"{port} is not in {name}" for port in sorted(set(pins) - listed)]
        along_edge = {}
        for row in rows:
            port, edge = row["port"], row["edge"]
            pin = pins.get(port)
            if pin is None:
                faults.append(f"{port} of {name} has no pin")
                continue
            if "x" not in pin:
                faults.append(f"{port} is not placed")
                continue
            edges = [side for side, near in (("north", abs(pin["y"] - dy1)), ("south", abs(pin["y"] - dy0)),
                                             ("west", abs(pin["x"] - dx0)), ("east", abs(pin["x"] - dx1)))
                     if near <= edge_tolerance]
            if edges != [edge]:
                faults.append(f"{port} is on the {' and '.join(edges) or 'inside'}, not the {edge} edge")
                continue
            if pin.get("layer") != row["layer"]:
                faults.append(f"{port} is on {pin.get('layer')}, not {row['layer']}")
            along = (pin["x"] if edge in ("north", "south") else pin["y"]) / self.dbu
            if abs(along - row["position_um"]) > PIN_POSITION_TOLERANCE:
                faults.append(f"{port} is at {along:.3f} um, not {row['position_um']:.3f} um")
            along_edge.setdefault(edge, []).append((row["order"], along, port))
        for edge, placed in sorted(along_edge.items()):
            placed.sort()
            for earlier, later in zip(placed, placed[1:]):
                if later[1] <= earlier[1]:
                    faults.append(f"{later[2]} (order {later[0]}) is not past {earlier[2]} (order {earlier[0]}) "
                                  f"on the {edge} edge")
        self.result("pin order", faults, f"{len(rows)} pins of {name} held to their edge, order, layer and "
                    f"position within {PIN_POSITION_TOLERANCE} um")

    def check_scan_enable(self):
        components = self.design["components"]
        scan_master = self.setting("COWES_SCAN_FLOP")
        limit = int(self.setting("COWES_SCAN_ENABLE_FANOUT"))
        loads = defaultdict(list)
        net_of = {}
        for net, connections in self.design["nets"].items():
            for component, pin in connections:
                net_of[(component, pin)] = net
                if component != "PIN":
                    direction = self.master(components[component])["pins"].get(pin, {}).get("direction")
                    if direction == "INPUT":
                        loads[net].append((component, pin))
        start = net_of.get(("PIN", "scan_en"))
        if start is None:
            raise floorplan.Failure("scan_en drives no net")
        reached = set()
        widest = 0
        nets = 0
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            nets += 1
            widest = max(widest, len(loads[net]))
            for component, pin in loads[net]:
                if components[component]["master"] == scan_master and pin == "SE":
                    reached.add(component)
                elif self.matches(components[component], floorplan.BUFFER_PATTERNS):
                    for name, lef_pin in self.master(components[component])["pins"].items():
                        if lef_pin["direction"] == "OUTPUT" and (component, name) in net_of:
                            pending.append(net_of[(component, name)])
        flops = {name for name, component in components.items() if component["master"] == scan_master}
        faults = []
        if flops - reached:
            faults.append(f"{len(flops - reached)} scan flops take SE from elsewhere, such as {sorted(flops - reached)[0]}")
        if widest > limit:
            faults.append(f"a net of the tree drives {widest} pins, over {limit}")
        self.result("scan enable", faults, f"{len(reached)} of {len(flops)} scan flops over {nets} nets, "
                    f"at most {widest} pins a net")


def main():
    parser = argparse.ArgumentParser(description="Check the final layout against its utilization, threshold, "
                                     "pin, pin order, macro and scan enable targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the technology, cell and macro LEFs")
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings (config.mk, then a level's own file)")
    parser.add_argument("--pin-order", default=os.path.normpath(PIN_ORDER), help="pin order file")
    arguments = parser.parse_args()

    try:
        print(f"check_final: reading {arguments.lef_dir}")
        layers, masters, sites = floorplan.read_lefs(arguments.lef_dir)
        settings = floorplan.read_settings(arguments.config)
        print(f"check_final: reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        print(f"check_final: reading {arguments.pin_order}")
        pin_order = read_pin_order(arguments.pin_order)
        checker = Checker(design, layers, masters, sites, settings)
        checker.check_final_utilization()
        checker.check_slvt()
        checker.check_macros()
        checker.check_pins()
        checker.check_pin_order(pin_order, os.path.basename(arguments.pin_order))
        checker.check_scan_enable()
    except (floorplan.Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_final: cannot check: {error}")
        return 2
    print(f"check_final: {checker.passed} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
