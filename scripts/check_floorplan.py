#!/usr/bin/env python3
# Floorplan and scan check of a placed layout

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
from collections import defaultdict

# Pin sides by interface; every other signal port belongs on the west edge
PIN_SIDES = [
    ("m_axi_*", "north"),
    ("s_axi_*", "south"),
    ("desc_*", "south"),
]
ORDERED_BUSES = ["m_axi_rdata", "s_axi_rdata"]
MACRO_ORIENTATIONS = {"N", "FN"}
TOP_SIGNAL_LAYER = 7
BUFFER_PATTERNS = ["BUF*", "INV*", "HB*"]
CLOCK_GATE_PATTERNS = ["ICG*"]
# Points of utilization that the tree and hold repair add after placement
PLACED_GROWTH = 3.0
CHECKS = ["outline", "utilization", "macros", "channels", "pins", "layers", "scan"]


class Failure(Exception):
    pass


# Settings files in order, a level's own file over the base's
def read_settings(paths):
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$")
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as config:
            for line in config:
                match = pattern.match(line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def lef_statements(path):
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].strip().rstrip(";").split()
            if words:
                yield words


def read_lefs(folder):
    layers = {}
    masters = {}
    sites = {}
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not files:
        raise Failure(f"no LEF files in {folder}")
    for path in files:
        layer = master = pin = other = None
        for words in lef_statements(path):
            key = words[0]
            if other is not None:
                if key == "END" and words[1:] == [other["name"]]:
                    other = None
                elif key == "SIZE":
                    other["width"], other["height"] = float(words[1]), float(words[3])
            elif master is None and layer is None and key in ("VIA", "VIARULE", "SITE") and len(words) >= 2:
                other = {"name": words[1]}
                if key == "SITE":
                    sites[words[1]] = other
            elif key == "LAYER" and master is None and len(words) == 2:
                layer = {"name": words[1]}
                layers[words[1]] = layer
            elif key == "END" and layer is not None and len(words) == 2 and words[1] == layer["name"]:
                layer = None
            elif layer is not None and key in ("TYPE", "DIRECTION"):
                layer[key.lower()] = words[1]
            elif layer is not None and key == "PITCH":
                layer["pitch"] = float(words[1])
            elif key == "MACRO":
                master = {"name": words[1], "pins": {}, "class": ""}
                masters[words[1]] = master
            elif master is not None and pin is None and key == "CLASS":
                master["class"] = " ".join(words[1:])
            elif master is not None and pin is None and key == "SIZE":
                master["width"], master["height"] = float(words[1]), float(words[3])
            elif master is not None and key == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "xs": []}
                master["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "RECT":
                pin["xs"].append((float(words[1]) + float(words[3])) / 2)
            elif key == "END" and pin is not None and len(words) == 2 and words[1] in master["pins"]:
                pin = None
            elif key == "END" and master is not None and len(words) == 2 and words[1] == master["name"]:
                master = None
    return layers, masters, sites


DEF_SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
                "SPECIALNETS", "NETS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS")


def def_statements(path):
    with open(path) as design:
        text = design.read()
    section = None
    for statement in text.split(";"):
        words = statement.split()
        while len(words) >= 2 and words[0] == "END" and words[1] in DEF_SECTIONS:
            section = None
            words = words[2:]
        if words and words[0] in DEF_SECTIONS:
            section = words[0]
            words = words[2:] if len(words) >= 2 and words[1].isdigit() else words[1:]
        if words:
            yield section, words


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    for section, words in def_statements(path):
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
            design["components"][unescape(words[1])] = component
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
            connections = []
            text = " ".join(words[2:])
            for inside in re.findall(r"\(\s*([^()]*?)\s*\)", text):
                parts = inside.split()
                if len(parts) == 2:
                    connections.append((unescape(parts[0]) if parts[0] != "PIN" else "PIN", parts[1]))
            design["nets"][words[1]] = connections
    for key in ("dbu", "die"):
        if key not in design:
            raise Failure(f"{path} has no {key.upper()}")
    if not design["rows"] or not design["components"]:
        raise Failure(f"{path} has no rows or no components")
    return design


class Checker:
    def __init__(self, design, layers, masters, sites, settings):
        self.design = design
        self.sites = sites
        self.layers = layers
        self.masters = masters
        self.settings = settings
        self.failures = []
        self.passed = 0
        self.dbu = design["dbu"]

    def result(self, name, faults, summary):
        if faults:
            self.failures.append(name)
            print(f"check_floorplan: {name}: FAILED, {summary}")
            for fault in faults[:20]:
                print(f"check_floorplan:   {fault}")
            if len(faults) > 20:
                print(f"check_floorplan:   and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"check_floorplan: {name}: ok, {summary}")

    def setting(self, name):
        if name not in self.settings:
            raise Failure(f"the flow settings lack {name}")
        return self.settings[name]

    def master(self, component):
        name = component["master"]
        if name not in self.masters:
            raise Failure(f"no LEF for master {name}")
        return self.masters[name]

    def box(self, component):
        master = self.master(component)
        width, height = master["width"] * self.dbu, master["height"] * self.dbu
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def core(self):
        rows = self.design["rows"]
        top = max(rows, key=lambda row: row[1])
        if top[3] not in self.sites:
            raise Failure(f"no LEF for site {top[3]}")
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), top[1] + self.sites[top[3]]["height"] * self.dbu)

    def macros(self):
        return {name: component for name, component in self.design["components"].items()
                if self.master(component)["class"].startswith("BLOCK")}

    def check_outline(self):
        x0, y0, x1, y1 = self.core()
        width, height = (x1 - x0) / self.dbu, (y1 - y0) / self.dbu
        aspect = float(self.setting("COWES_ASPECT"))
        margin = float(self.setting("COWES_DIE_MARGIN"))
        dx0, dy0, dx1, dy1 = self.design["die"]
        margins = [(x0 - dx0) / self.dbu, (y0 - dy0) / self.dbu, (dx1 - x1) / self.dbu, (dy1 - y1) / self.dbu]
        faults = []
        if abs(width / height - aspect) > 0.01:
            faults.append(f"core is {width:.3f} x {height:.3f} um, {width / height:.3f}:1 against {aspect}:1")
        if width <= height:
            faults.append("the long edges are not north and south")
        for side, value in zip(("west", "south", "east", "north"), margins):
            if not margin - 1e-6 <= value < margin + 0.27:
                faults.append(f"{side} die margin is {value:.3f} um, not {margin} um")
        self.result("outline", faults, f"core {width:.3f} x {height:.3f} um, die margins {min(margins):.3f} um")

    def check_utilization(self):
        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 - y0) / self.dbu ** 2
        cells = macros = 0.0
        for component in self.design["components"].values():
            master = self.master(component)
            area = master["width"] * master["height"]
            if master["class"].startswith("BLOCK"):
                macros += area
            elif "SPACER" not in master["class"]:
                cells += area
        utilization = 100 * (cells + macros) / core_area
        target = 100 * float(self.setting("COWES_UTILIZATION"))
        # The tree and hold repair still add about two points after placement.
        low = target - PLACED_GROWTH
        faults = [] if low <= utilization <= target else [f"{utilization:.1f}% is not between {low:.0f}% and {target:.0f}%"]
        self.result("utilization", faults,
                    f"{utilization:.1f}% of {core_area:.0f} um2 ({cells:.0f} um2 of cells, {macros:.0f} um2 of macros)")

    def check_macros(self):
        x0, y0, x1, y1 = self.core()
        macros = self.macros()
        faults = []
        boxes = {}
        for name, component in sorted(macros.items()):
            if component["status"] not in ("FIXED", "FIRM", "PLACED", "COVER"):
                faults.append(f"{name} is not placed")
                continue
            if component["orient"] not in MACRO_ORIENTATIONS:
                faults.append(f"{name} is turned {component['orient']}, not R0 or MY")
            box = self.box(component)
            boxes[name] = box
            if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
                faults.append(f"{name} lies outside the core")
        names = sorted(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = boxes[first], boxes[second]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    faults.append(f"{first} overlaps {second}")
        for name, component in self.design["components"].items():
            if name in boxes or component["status"] is None:
                continue
            box = self.box(component)
            for macro, macro_box in boxes.items():
                if box[0] < macro_box[2] and macro_box[0] < box[2] and box[1] < macro_box[3] and macro_box[1] < box[3]:
                    faults.append(f"cell {name} overlaps {macro}")
        self.result("macros", faults, f"{len(macros)} macros, R0 or MY, inside the core and apart")
        return boxes

    def pin_side(self, component):
        master = self.master(component)
        xs = [x for pin_name, pin in master["pins"].items()
              if pin["use"] == "SIGNAL" for x in pin["xs"]]
        if not xs:
            raise Failure(f"{component['master']} has no signal pins")
        west = sum(xs) / len(xs) < master["width"] / 2
        if component["orient"] in ("FN", "S"):
            west = not west
        return "west" if west else "east"

    def nets_per_um(self):
        tracks = 0.0
        for name in self.setting("COWES_CHANNEL_LAYERS").split():
            if "pitch" not in self.layers.get(name, {}):
                raise Failure(f"no pitch for layer {name} in the technology LEF")
            tracks += 1 / self.layers[name]["pitch"]
        return tracks * float(self.setting("COWES_CHANNEL_SHARE"))

    def check_channels(self, boxes):
        macros = self.macros()
        signal_nets = defaultdict(set)
        for net, connections in self.design["nets"].items():
            for component, pin in connections:
                if component in macros and pin != "clk":
                    lef_pin = self.master(macros[component])["pins"].get(pin)
                    if lef_pin and lef_pin["use"] == "SIGNAL":
                        signal_nets[component].add(net)
        per_um = self.nets_per_um()
        widest = float(self.setting("COWES_CHANNEL_WIDEST"))
        faults = []
        widths = []
        open_edges = 0
        seen = set()
        for name, box in sorted(boxes.items()):
            side = self.pin_side(macros[name])
            # Find the nearest macro on the pin side that overlaps in height
            partner = None
            for other, other_box in boxes.items():
                if other == name or not (other_box[1] < box[3] and box[1] < other_box[3]):
                    continue
                if side == "east" and other_box[0] >= box[2]:
                    if partner is None or other_box[0] < boxes[partner][0]:
                        partner = other
                elif side == "west" and other_box[2] <= box[0]:
                    if partner is None or other_box[2] > boxes[partner][2]:
                        partner = other
            if partner is None:
                open_edges += 1
                continue
            other_box = boxes[partner]
            gap = (other_box[0] - box[2] if side == "east" else box[0] - other_box[2]) / self.dbu
            if gap > widest:
                open_edges += 1
                continue
            # A channel carries the nets of every macro whose pins face it
            pair = tuple(sorted((name, partner)))
            if pair in seen:
                continue
            seen.add(pair)
            facing_back = self.pin_side(macros[partner]) == ("west" if side == "east" else "east")
            nets = signal_nets[name] | (signal_nets[partner] if facing_back else set())
            needed = len(nets) / per_um
            widths.append(gap)
            if gap < needed - 1e-3:
                faults.append(f"{name} and {partner}: channel {gap:.2f} um for {len(nets)} nets, needs {needed:.2f} um")
        summary = (f"{len(widths)} channels, {min(widths, default=0):.2f} to {max(widths, default=0):.2f} um at "
                   f"{per_um:.1f} nets per um, {open_edges} pin edges facing open logic")
        self.result("channels", faults, summary)

    def check_pins(self):
        dx0, dy0, dx1, dy1 = self.design["die"]
        tolerance = 1.0 * self.dbu
        faults = []
        order = defaultdict(list)
        count = 0
        for name, pin in sorted(self.design["pins"].items()):
            if pin["special"]:
                continue
            count += 1
            if "x" not in pin:
                faults.append(f"{name} is not placed")
                continue
            sides = []
            if abs(pin["y"] - dy1) <= tolerance:
                sides.append("north")
            if abs(pin["y"] - dy0) <= tolerance:
                sides.append("south")
            if abs(pin["x"] - dx0) <= tolerance:
                sides.append("west")
            if abs(pin["x"] - dx1) <= tolerance:
                sides.append("east")
            expected = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), "west")
            if sides != [expected]:
                faults.append(f"{name} is on the {' and '.join(sides) or 'inside'}, not the {expected} edge")
            layer = re.fullmatch(r"M(\d+)", pin.get("layer", ""))
            if not layer or int(layer.group(1)) > TOP_SIGNAL_LAYER:
                faults.append(f"{name} is on layer {pin.get('layer')}, not M1 to M{TOP_SIGNAL_LAYER}")
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if bus and bus.group(1) in ORDERED_BUSES:
                order[bus.group(1)].append((int(bus.group(2)), pin["x"]))
        for bus in ORDERED_BUSES:
            bits = sorted(order[bus])
            if not bits:
                faults.append(f"{bus} has no pins")
            elif any(later[1] <= earlier[1] for earlier, later in zip(bits, bits[1:])):
                faults.append(f"{bus} bits are not in order from west to east")
        self.result("pins", faults, f"{count} signal pins on their interfaces' edges, M1 to M{TOP_SIGNAL_LAYER}")

    def check_layers(self):
        faults = []
        low, high = self.setting("MIN_ROUTING_LAYER"), self.setting("MAX_ROUTING_LAYER")
        if low not in ("M1", "M2"):
            faults.append(f"MIN_ROUTING_LAYER is {low}, not M1 or M2")
        if high != f"M{TOP_SIGNAL_LAYER}":
            faults.append(f"MAX_ROUTING_LAYER is {high}, not M{TOP_SIGNAL_LAYER}")
        self.result("routing layers", faults, f"signals on {low} to {high}")

    def matches(self, component, patterns):
        return any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in patterns)

    def check_scan(self):
        components = self.design["components"]
        scan_master = self.setting("COWES_SCAN_FLOP")
        chains = int(self.setting("COWES_SCAN_CHAINS"))
        sync_pattern = self.setting("COWES_SYNC_FLOPS")
        excluded = self.setting("COWES_SCAN_EXCLUDE")
        loads = defaultdict(list)
        driver = {}
        net_of = {}
        for net, connections in self.design["nets"].items():
            for component, pin in connections:
                net_of[(component, pin)] = net
                if component == "PIN":
                    port = self.design["pins"].get(pin, {})
                    if port.get("direction") == "OUTPUT":
                        loads[net].append((component, pin))
                    else:
                        driver[net] = (component, pin)
                    continue
                lef_pin = self.master(components[component])["pins"].get(pin, {})
                if lef_pin.get("direction") == "OUTPUT":
                    driver[net] = (component, pin)
                else:
                    loads[net].append((component, pin))

        # Follow a chain from a net through buffers to the next scan input
        def next_stop(net):
            found = []
            pending = [net]
            while pending:
                current = pending.pop()
                for component, pin in loads[current]:
                    if component == "PIN":
                        if pin.startswith("scan_out["):
                            found.append(("PIN", pin))
                    elif pin == "SI" and components[component]["master"] == scan_master:
                        found.append((component, pin))
                    elif self.matches(components[component], BUFFER_PATTERNS):
                        outputs = [net_of.get((component, name)) for name, lef_pin in
                                   self.master(components[component])["pins"].items() if lef_pin["direction"] == "OUTPUT"]
                        pending.extend(output for output in outputs if output)
            return found

        clock_roots = {}

        def clock_root(net, depth=0):
            if net in clock_roots or depth > 64:
                return clock_roots.get(net)
            source = driver.get(net)
            root = None
            if source and source[0] == "PIN":
                root = source[1]
            elif source:
                component = components[source[0]]
                through = "CLK" if self.matches(component, CLOCK_GATE_PATTERNS) else "A"
                if self.matches(component, BUFFER_PATTERNS + CLOCK_GATE_PATTERNS) and (source[0], through) in net_of:
                    root = clock_root(net_of[(source[0], through)], depth + 1)
            clock_roots[net] = root
            return root

        faults = []
        lengths = {}
        seen = set()
        for chain in range(chains):
            start = net_of.get(("PIN", f"scan_in[{chain}]"))
            if start is None:
                faults.append(f"scan_in[{chain}] drives nothing")
                continue
            flops = []
            net = start
            ending = None
            while True:
                stops = next_stop(net)
                if len(stops) != 1:
                    faults.append(f"chain {chain} branches or stops after {len(flops)} flops: {stops[:3]}")
                    break
                component, pin = stops[0]
                if component == "PIN":
                    ending = pin
                    break
                if component in seen:
                    faults.append(f"chain {chain} reaches {component} a second time")
                    break
                seen.add(component)
                flops.append(component)
                net = net_of.get((component, "QN"))
                if net is None:
                    faults.append(f"chain {chain} stops at {component}, whose QN drives nothing")
                    break
            if ending is None:
                continue
            if ending != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends on {ending}")
            if flops and fnmatch.fnmatchcase(flops[-1], sync_pattern):
                faults.append(f"chain {chain} ends on the synchronizer {flops[-1]}")
            clock = "ring_clk" if chain == chains - 1 else "core_clk"
            strays = [flop for flop in flops if clock_root(net_of.get((flop, "CLK"))) != clock]
            if strays:
                faults.append(f"chain {chain} holds {len(strays)} flops not on {clock}, such as {strays[0]}")
            lengths[chain] = len(flops)
        scan_flops = {name for name, component in components.items() if component["master"] == scan_master}
        if scan_flops - seen:
            faults.append(f"{len(scan_flops - seen)} scan flops are in no chain, such as {sorted(scan_flops - seen)[0]}")
        kept = [name for name in scan_flops if fnmatch.fnmatchcase(name, excluded)]
        if kept:
            faults.append(f"reset synchronizer flop {kept[0]} is a scan flop")

        # Hold the core chains to the balanced length, within one flop of each other
        core_chains = chains - 1
        core_flops = [name for name in scan_flops if clock_root(net_of.get((name, "CLK"))) == "core_clk"]
        longest = math.ceil(len(core_flops) / core_chains)
        if not core_flops:
            faults.append("no scan flop is clocked from core_clk")
        core_lengths = [lengths[chain] for chain in range(core_chains) if chain in lengths]
        for chain in range(core_chains):
            if lengths.get(chain, 0) > longest:
                faults.append(f"chain {chain} holds {lengths[chain]} flops, over {longest}")
        if len(core_lengths) == core_chains and max(core_lengths) - min(core_lengths) > 1:
            faults.append(f"core chains hold {min(core_lengths)} to {max(core_lengths)} flops, not balanced")

        summary = (f"{len(lengths)} chains, {sum(lengths.values())} flops, core chains "
                   f"{min(core_lengths, default=0)} to {max(core_lengths, default=0)} of at most {longest} "
                   f"({len(core_flops)} core flops over {core_chains}), chain {core_chains} {lengths.get(core_chains, 0)}")
        self.result("scan chains", faults, summary)


def main():
    parser = argparse.ArgumentParser(description="Check a placed layout against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the technology, cell and macro LEFs")
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings (config.mk, then a level's own file)")
    parser.add_argument("--only", action="append", choices=CHECKS, help="run this check alone (repeatable)")
    arguments = parser.parse_args()
    selected = arguments.only or CHECKS

    try:
        print(f"check_floorplan: reading {arguments.lef_dir}")
        layers, masters, sites = read_lefs(arguments.lef_dir)
        settings = read_settings(arguments.config)
        print(f"check_floorplan: reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        checker = Checker(design, layers, masters, sites, settings)
        if "outline" in selected:
            checker.check_outline()
        if "utilization" in selected:
            checker.check_utilization()
        if "macros" in selected or "channels" in selected:
            boxes = checker.check_macros()
        if "channels" in selected:
            checker.check_channels(boxes)
        if "pins" in selected:
            checker.check_pins()
        if "layers" in selected:
            checker.check_layers()
        if "scan" in selected:
            checker.check_scan()
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2
    print(f"check_floorplan: {checker.passed} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
