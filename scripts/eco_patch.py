#!/usr/bin/env python3
# Functional ECO patch for the routed database

import argparse
import gzip
import random
import fnmatch
import re
import sys
from collections import defaultdict

CELL_FAMILY = re.compile(r"^(.*?)x[0-9p]+f?_ASAP7_75t_(?:R|L|SL|SRAM)$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI)\d*$|^(FA|HA)$")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "DFFHQN", "DFFLQ", "ASYNC")
CLOCK_PINS = {"CLK", "clk"}


class PatchError(Exception):
    pass


def family(master):
    match = CELL_FAMILY.match(master)
    return match.group(1) if match else master


def register_key(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:\-]+", text):
        return text
    if "{" in text or "}" in text:
        raise PatchError(f"name {text} holds a brace")
    return "{" + text + "}"


# Library views
def read_lef(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    blocks = set()
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            (outputs if direction == "OUTPUT" else inputs)[macro].add(pin)
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return outputs, inputs, blocks


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^|&()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {both()})"
        return left

    def both():
        left = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {exclusive()})"
        return left

    def exclusive():
        left = unary()
        while peek() == "^":
            take()
            left = f"({left} ^ {unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {unary()})"
        if peek() == "(":
            take()
            inner = either()
            if take() != ")":
                raise PatchError(f"cannot read the function {text}")
            value = inner
        else:
            word = take()
            value = {"0": "0", "1": "MASK"}.get(word, f"pins['{word}']")
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    expression = either()
    if position != len(tokens):
        raise PatchError(f"cannot read the function {text}")
    return compile(expression, text, "eval")


# Synthesized netlist
class Netlist:
    def __init__(self, path, outputs, blocks):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self.declare(head, statement)
            elif head in ("wire", "endmodule"):
                continue
            elif head == "assign":
                raise PatchError(f"{path}: assign statements are not read: {statement[:80]}")
            else:
                self.instance(statement, outputs, blocks, path)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))

    def declare(self, kind, statement):
        match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        names = [word.strip() for word in match.group(4).split(",")]
        for name in names:
            if match.group(2) is None:
                self.ports[name] = kind
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind

    def instance(self, statement, outputs, blocks, path):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise PatchError(f"{path}: cannot read {statement[:80]}")
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*?)\)\s*(?:,|$)", body, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [word.strip() for word in value.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = self.net_name(bit)
            else:
                pins[pin] = self.net_name(value)
        if "'" in "".join(pins.values()):
            raise PatchError(f"{path}: constant on a pin of {name}")
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            base_pin = pin.split("[")[0]
            if base_pin in outputs[master] or pin in outputs[master]:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return re.sub(r"\s+", "", text)


# Routed database, from its DEF
class Routed:
    def __init__(self, path):
        self.master = {}
        self.net_of = {}
        self.pins_of = defaultdict(list)
        self.port_net = {}
        self.port_dir = {}
        section = None
        current = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    self.master[words[1]] = words[2]
                elif section == "PINS":
                    if words[0] == "-":
                        pin_name = words[1]
                        if "NET" in words:
                            self.port_net[pin_name] = words[words.index("NET") + 1]
                    if "DIRECTION" in words:
                        self.port_dir[pin_name] = words[words.index("DIRECTION") + 1].lower()
                elif section == "NETS":
                    if words[0] == "-":
                        current = words[1]
                        reading = True
                        words = words[2:]
                    if current is None or not reading:
                        continue
                    index = 0
                    while index < len(words):
                        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            inst, pin = words[index + 1], words[index + 2]
                            if inst != "PIN":
                                self.net_of[(inst, pin)] = current
                                self.pins_of[current].append((inst, pin))
                            else:
                                self.pins_of[current].append(("PIN", pin))
                            index += 4
                        elif words[index] in ("+", ";"):
                            reading = False
                            break
                        else:
                            index += 1


# Netlist view of the routed database, for simulation
class Graph:
    def __init__(self, cells, ports, port_net, outputs):
        self.cells = cells
        self.ports = ports
        self.port_net = port_net
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for name, direction in ports.items():
            net = port_net.get(name)
            if net is None:
                continue
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))

    @classmethod
    def from_routed(cls, routed, outputs):
        cells = {inst: (master, {}) for inst, master in routed.master.items()}
        for net, pins in routed.pins_of.items():
            for inst, pin in pins:
                if inst != "PIN":
                    cells[inst][1][pin] = net
        return cls(cells, dict(routed.port_dir), routed.port_net, outputs)


class Patch:
    def __init__(self, base, revised, routed, outputs, inputs, blocks, functions, args):
        self.base = base
        self.revised = revised
        self.routed = routed
        self.outputs = outputs
        self.inputs = inputs
        self.blocks = blocks
        self.args = args
        self.table = {}
        self.entries = []
        self.keys = {id(base): {}, id(revised): {}}
        self.order = {id(base): [], id(revised): []}
        self.functions = functions
        self.compiled = {}
        self.densities = [1, 1, 2, -2, 5, -5, 3, -3, 1, 2, -2, 4, -4, 1]
        self.cells = []
        self.nets = []
        self.connections = []
        self.reconnected = []
        self.created_of = {}
        self.realized = {}
        self.new_registers = {}
        self.reused = set()
        self.new_loads = defaultdict(int)
        self.inverted = {}

    # Kinds of cells
    def sequential(self, master):
        return master in self.blocks or family(master).startswith(SEQUENTIAL)

    def buffer(self, master):
        return family(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")

    # Structural key of a net, shared by both netlists
    def intern(self, entry):
        if entry not in self.table:
            self.table[entry] = len(self.entries)
            self.entries.append(entry)
        return self.table[entry]

    def key(self, netlist, net):
        keys = self.keys[id(netlist)]
        if net in keys:
            return keys[net]
        order = self.order[id(netlist)]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in keys:
                stack.pop()
                continue
            keys[current] = self.settle(netlist, current, keys, stack)
            if keys[current] is None:
                del keys[current]
            else:
                order.append(current)
                stack.pop()
        return keys[net]

    def settle(self, netlist, net, keys, stack):
        driver = netlist.driver.get(net)
        if driver is None:
            return self.intern(("undriven", id(netlist), net))
        inst, pin = driver
        if inst == "port":
            return self.intern(("port", pin))
        master, pins = netlist.cells[inst]
        if self.sequential(master):
            return self.intern(("register", register_key(inst), pin))
        kind = family(master)
        if kind in ("TIELO", "TIEHI"):
            return self.intern(("constant", kind))
        inputs = {name: value for name, value in pins.items() if name not in self.outputs[master]}
        missing = [value for value in inputs.values() if value not in keys]
        if missing:
            if len(stack) > 1_000_000:
                raise PatchError(f"combinational loop through {net}")
            stack.extend(missing)
            return None
        if self.buffer(master):
            return keys[inputs["A"]]
        key = self.intern(self.canonical(kind, pin, {name: keys[value] for name, value in inputs.items()}))
        entry = self.table_entry(key)
        if kind == "INV" and entry:
            inner = self.table_entry(entry[2][0])
            if inner and inner[0] == "INV":
                return inner[2][0]
        return key

    def table_entry(self, key):
        entry = self.entries[key]
        return entry if entry[0] not in ("port", "register", "constant", "undriven") else None

    @staticmethod
    def canonical(kind, out_pin, inputs):
        if SYMMETRIC.match(kind) or len(inputs) == 1:
            return (kind, out_pin, tuple(sorted(inputs.values())))
        if AND_OR.match(kind):
            groups = defaultdict(list)
            for name, value in inputs.items():
                groups[name[0]].append(value)
            ordered = sorted(tuple(sorted(values)) for values in groups.values())
            ordered.sort(key=lambda values: (len(values), values))
            return (kind, out_pin, tuple(ordered))
        return (kind, out_pin, tuple(sorted(inputs.items())))


    # Random values at the leaves, the same for a leaf of either netlist.
    # Each word of 64 patterns has its own density of ones, so that wide
    # compares and all-ones decodes also toggle.
    def leaf_value(self, entry):
        source = random.Random(repr(entry))
        value = 0
        for index, depth in enumerate(self.densities):
            word = source.getrandbits(64)
            for _ in range(abs(depth) - 1):
                word &= source.getrandbits(64)
            if depth < 0:
                word ^= (1 << 64) - 1
            value |= word << (64 * index)
        return value

    def gate_value(self, master, pin, inputs, mask):
        code = self.compiled.get((master, pin))
        if code is None:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise PatchError(f"no function for {master} pin {pin}")
            code = self.compiled[(master, pin)] = compile_function(text)
        return eval(code, {"MASK": mask, "pins": inputs})

    def simulate(self, netlist):
        mask = (1 << (64 * len(self.densities))) - 1
        values = {}
        for net in self.order[id(netlist)]:
            entry = self.entries[self.key(netlist, net)]
            driver = netlist.driver.get(net)
            if entry[0] in ("port", "register", "undriven"):
                values[net] = self.leaf_value(entry[:1] + entry[-2:] if entry[0] == "register" else entry)
            elif entry[0] == "constant":
                values[net] = 0 if entry[1] == "TIELO" else mask
            else:
                inst, pin = driver
                master, pins = netlist.cells[inst]
                inputs = {name: values[value] for name, value in pins.items() if name not in self.outputs[master]}
                values[net] = self.gate_value(master, pin, inputs, mask)
        return values

    # Proof of one pair by all patterns of the nets that bound the two cones
    def prove(self, net, partner):
        cut = {}
        cones = []
        for netlist, top, known in ((self.revised, net, self.cls.get),
                                    (self.base, partner, lambda name: self.key(self.base, name)
                                     if self.key(self.base, name) in self.proven else None)):
            order = []
            seen = set()
            stack = [(top, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    order.append(current)
                    continue
                if current in seen:
                    continue
                seen.add(current)
                entry = self.entries[self.key(netlist, current)]
                label = known(current) if current != top else None
                if label is None and entry[0] in ("port", "register", "undriven", "constant"):
                    label = self.key(netlist, current)
                if label is not None:
                    cut.setdefault(label, len(cut))
                    order.append((current, label))
                    continue
                inst, pin = netlist.driver[current]
                master, pins = netlist.cells[inst]
                stack.append((current, True))
                for name, value in pins.items():
                    if name not in self.outputs[master]:
                        stack.append((value, False))
                if len(seen) > self.args.proof_cells or len(cut) > self.args.proof_inputs:
                    return False
            cones.append((netlist, order))
        width = 1 << len(cut)
        mask = (1 << width) - 1
        patterns = {}
        for label, index in cut.items():
            block = ((1 << (1 << index)) - 1) << (1 << index)
            period = 1 << (index + 1)
            patterns[label] = block * (mask // ((1 << period) - 1)) & mask
        results = []
        for netlist, order in cones:
            values = {}
            for item in order:
                if isinstance(item, tuple):
                    values[item[0]] = patterns[item[1]]
                    continue
                inst, pin = netlist.driver[item]
                master, pins = netlist.cells[inst]
                inputs = {name: values[value] for name, value in pins.items() if name not in self.outputs[master]}
                values[item] = self.gate_value(master, pin, inputs, mask)
            results.append(values[order[-1] if not isinstance(order[-1], tuple) else order[-1][0]])
        return results[0] == results[1]

    # Classes of the revised nets: the key of a base net proven equal
    def prepare(self):
        self.graph = Graph.from_routed(self.routed, self.outputs)
        self.keys[id(self.graph)] = {}
        self.order[id(self.graph)] = []
        for netlist in (self.base, self.revised, self.graph):
            for net in list(netlist.driver):
                self.key(netlist, net)
        print("eco_patch: simulating both netlists and the routed database", flush=True)
        self.values = (self.simulate(self.base), self.simulate(self.revised))
        self.routed_values = self.simulate(self.graph)

    def classify(self):
        base_keys = {self.key(self.base, net) for net in self.base.driver}
        base_values, revised_values = self.values
        by_value = defaultdict(list)
        for net in self.order[id(self.base)]:
            by_value[base_values[net]].append(net)
        self.cls = {}
        self.proven = set()
        for net in self.order[id(self.revised)]:
            key = self.key(self.revised, net)
            if key in base_keys:
                self.cls[net] = key
                self.proven.add(key)
        tried = proved = 0
        for net in self.order[id(self.revised)]:
            if net in self.cls or self.entries[self.key(self.revised, net)][0] in ("port", "register", "undriven", "constant"):
                continue
            candidates = by_value.get(revised_values[net], [])
            candidates = sorted(candidates[:64], key=lambda name: self.key(self.base, name) not in self.available)
            for partner in candidates[:self.args.proof_tries]:
                tried += 1
                if self.prove(net, partner):
                    proved += 1
                    self.cls[net] = self.key(self.base, partner)
                    self.proven.add(self.cls[net])
                    break
        print(f"eco_patch: {len(self.cls)} revised nets matched, {proved} of them by proof in {tried} tries", flush=True)

    def label(self, net):
        if net in self.cls:
            return ("class", self.cls[net])
        return ("key", self.key(self.revised, net))

    # Base nets that the routed database still has, by key
    def index_base(self):
        self.available = {}
        for net, driver in self.base.driver.items():
            key = self.key(self.base, net)
            if key in self.available:
                continue
            routed = self.routed_net(driver, key)
            if routed and self.routed_values.get(routed) == self.values[0][net]:
                self.available[key] = routed

    def routed_net(self, driver, key):
        inst, pin = driver
        if inst == "port":
            return self.routed.port_net.get(pin)
        master, pins = self.base.cells[inst]
        if self.buffer(master):
            return None
        name = def_name(inst)
        routed_master = self.routed.master.get(name)
        if routed_master is None or family(routed_master) != family(master):
            if self.sequential(master) and routed_master is not None:
                return self.routed.net_of.get((name, pin))
            return None
        return self.routed.net_of.get((name, pin))

    # Endpoints whose function differs
    def endpoints(self, netlist):
        found = {}
        for inst, (master, pins) in netlist.cells.items():
            if not self.sequential(master):
                continue
            for pin, net in pins.items():
                if pin in self.outputs[master] or pin in CLOCK_PINS:
                    continue
                found[(register_key(inst), pin)] = (inst, net)
        for name, direction in netlist.ports.items():
            if direction == "output":
                found[("port", name)] = ("port", name)
        return found

    def compare(self):
        base_points = self.endpoints(self.base)
        revised_points = self.endpoints(self.revised)
        base_registers = {register_key(inst): inst for inst, (master, _) in self.base.cells.items()
                          if self.sequential(master)}
        revised_registers = {register_key(inst): inst for inst, (master, _) in self.revised.cells.items()
                             if self.sequential(master)}
        self.base_registers = base_registers
        self.removed_registers = sorted(base_registers[key] for key in base_registers.keys() - revised_registers.keys())
        self.added_registers = sorted(revised_registers[key] for key in revised_registers.keys() - base_registers.keys())
        self.changed = []
        for point, (inst, net) in sorted(revised_points.items()):
            if inst == "port":
                if point in base_points and (self.cls.get(net) == self.key(self.base, point[1])
                                             or self.values[0][point[1]] == self.values[1][net]):
                    continue
                self.changed.append((point, inst, net))
                continue
            if point[0] not in base_registers:
                continue
            if point not in base_points:
                raise PatchError(f"pin {point[1]} of {inst} is new on an old register")
            base_inst, base_net = base_points[point]
            if self.key(self.base, base_net) != self.cls.get(net):
                self.changed.append((point, inst, net))
        for key in base_registers.keys() & revised_registers.keys():
            base_inst, revised_inst = base_registers[key], revised_registers[key]
            for pin in CLOCK_PINS:
                old = self.base.cells[base_inst][1].get(pin)
                new = self.revised.cells[revised_inst][1].get(pin)
                if old and new and self.clock_root(self.base, old) != self.clock_root(self.revised, new):
                    raise PatchError(f"the clock of {base_inst} changes, which the patch does not handle")

    def clock_root(self, netlist, net):
        for depth in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                raise PatchError(f"clock net {net} has no driver")
            inst, pin = driver
            if inst == "port":
                return pin
            master, pins = netlist.cells[inst]
            if family(master).startswith("ICG"):
                return def_name(inst)
            if not (self.buffer(master) or family(master) == "INV"):
                raise PatchError(f"clock net {net} is driven by {master} {inst}")
            net = pins["A"]
        raise PatchError(f"clock net {net} is too deep")

    # New logic for the changed endpoints
    def realize(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            key = self.label(current)
            if key in self.realized:
                stack.pop()
                continue
            if key[0] == "class" and key[1] in self.available:
                self.realized[key] = ("old", self.available[key[1]])
                self.reused.add(self.available[key[1]])
                stack.pop()
                continue
            driver = self.revised.driver.get(current)
            if driver is None:
                raise PatchError(f"revised net {current} has no driver")
            inst, pin = driver
            if inst == "port":
                raise PatchError(f"port {pin} has no net in the routed database")
            master, pins = self.revised.cells[inst]
            if self.sequential(master):
                if register_key(inst) in self.new_registers:
                    self.realized[key] = ("new", self.new_register_net(inst, pin))
                    stack.pop()
                    continue
                raise PatchError(f"pin {pin} of {inst} is not in the routed database")
            inputs = [value for name, value in pins.items() if name not in self.outputs[master]]
            if self.buffer(master):
                source = self.label(inputs[0])
                if source in self.realized:
                    self.realized[key] = self.realized[source]
                    stack.pop()
                else:
                    stack.append(inputs[0])
                continue
            waiting = [value for value in inputs if self.label(value) not in self.realized]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            self.realized[key] = ("new", self.create_cell(inst, master, pins, pin))
        return self.realized[self.label(net)]

    def create_cell(self, inst, master, pins, out_pin):
        if inst not in self.created_of:
            name = f"{self.args.prefix}{len(self.cells) + 1}"
            self.created_of[inst] = (name, {})
            self.cells.append((name, master, "logic", ""))
            for pin, value in sorted(pins.items()):
                if pin in self.outputs[master]:
                    continue
                self.connections.append((name, pin, self.realized[self.label(value)]))
        name, out_nets = self.created_of[inst]
        if out_pin not in out_nets:
            net = f"{name}_{out_pin.lower()}"
            out_nets[out_pin] = net
            self.nets.append(net)
            self.connections.append((name, out_pin, ("new", net)))
        return out_nets[out_pin]

    def inverter(self, source):
        if source not in self.inverted:
            name = f"{self.args.prefix}{len(self.cells) + 1}"
            self.cells.append((name, self.args.inverter, "logic", ""))
            net = f"{name}_y"
            self.nets.append(net)
            self.connections.append((name, "A", source))
            self.connections.append((name, "Y", ("new", net)))
            self.inverted[source] = ("new", net)
        return self.inverted[source]

    def new_register_net(self, inst, pin):
        name, out_nets = self.new_registers[register_key(inst)]
        if pin not in out_nets:
            net = f"{self.args.prefix}{len(self.nets) + 1}_{register_key(inst).split('.')[-1]}"
            net = re.sub(r"[^A-Za-z0-9_]", "_", net)
            out_nets[pin] = net
            self.nets.append(net)
            self.connections.append((name, pin, ("new", net)))
        return out_nets[pin]

    def build(self):
        for inst in self.added_registers:
            master, pins = self.revised.cells[inst]
            if master in self.blocks or family(master).startswith("ICG"):
                raise PatchError(f"{inst} ({master}) is new, and only new flops are handled")
            scan = (fnmatch.fnmatch(master, self.args.plain_flops)
                    and not fnmatch.fnmatch(inst, self.args.scan_exclude))
            name = def_name(inst)
            if name in self.routed.master:
                raise PatchError(f"new register {inst} is already in the routed database")
            clock = self.clock_root(self.revised, pins["CLK"])
            self.cells.append((name, self.args.scan_flop if scan else master, "scan" if scan else "register", clock))
            self.new_registers[register_key(inst)] = (name, {})
        for inst in self.added_registers:
            master, pins = self.revised.cells[inst]
            for pin, net in sorted(pins.items()):
                if pin in self.outputs[master] or pin in CLOCK_PINS:
                    continue
                self.connections.append((def_name(inst), pin, self.realize(net)))
        for point, inst, net in self.changed:
            if inst == "port":
                self.reconnect_port(point[1], self.realize(net))
        self.host = self.graph
        self.host_values = self.routed_values
        host_registers = {register_key(inst): inst for inst, (master, _) in self.host.cells.items()
                          if self.sequential(master)}
        substitutes, unresolved = self.substitute()
        for routed_net, (revised_net, inverted) in sorted(substitutes.items()):
            target = self.realize(revised_net)
            if inverted:
                target = self.inverter(target)
            for load, pin in self.routed.pins_of[routed_net]:
                if load == "PIN":
                    raise PatchError(f"net {routed_net} that changes function drives a port")
                if pin in self.outputs[self.routed.master[load]]:
                    continue
                self.reconnected.append((load, pin, routed_net, target))
        for point in unresolved:
            net = self.revised.cells[self.revised_registers[point[0]]][1][point[1]]
            routed_inst = host_registers[point[0]]
            old = self.routed.net_of.get((routed_inst, point[1]))
            self.reconnected.append((routed_inst, point[1], old, self.realize(net)))
        for _, _, target in self.connections:
            if target[0] == "old":
                self.new_loads[target[1]] += 1
        for _, _, _, target in self.reconnected:
            if target[0] == "old":
                self.new_loads[target[1]] += 1


    # Walk both netlists down from a changed endpoint while their gates
    # correspond, so that the change lands on the pins nearest the new logic
    def skip_buffers(self, netlist, net):
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            master, pins = netlist.cells[driver[0]]
            if not self.buffer(master):
                return net
            net = pins["A"]
        return net

    def routed_driver(self, net):
        for inst, pin in self.routed.pins_of.get(net, []):
            if inst != "PIN" and pin in self.outputs.get(self.routed.master.get(inst, ""), ()):
                return inst, pin
        return None

    def routed_source(self, net):
        for _ in range(64):
            driver = self.routed_driver(net)
            if driver is None:
                ports = [pin for inst, pin in self.routed.pins_of.get(net, []) if inst == "PIN"]
                return ("PIN", ports[0]) if ports else None
            if not self.buffer(self.routed.master[driver[0]]):
                return driver
            net = self.routed.net_of.get((driver[0], "A"))
        return None

    def base_source(self, net):
        net = self.skip_buffers(self.base, net)
        driver = self.base.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return ("PIN", driver[1])
        return (def_name(driver[0]), driver[1])

    def routed_loads(self, inst):
        loads = set()
        master = self.routed.master[inst]
        stack = [self.routed.net_of.get((inst, pin)) for pin in self.outputs[master]]
        while stack:
            net = stack.pop()
            if net is None:
                continue
            for load, pin in self.routed.pins_of.get(net, []):
                if load == "PIN":
                    loads.add(("PIN", pin))
                elif pin in self.outputs.get(self.routed.master.get(load, ""), ()):
                    continue
                elif self.buffer(self.routed.master[load]):
                    stack.append(self.routed.net_of.get((load, "Y")))
                elif self.inverter_pair(load):
                    stack.extend(self.inverter_pair(load))
                else:
                    loads.add((load, pin))
        return loads

    # Outputs of the second inverters of a pair that repair put in a net
    def inverter_pair(self, inst):
        if not family(self.routed.master[inst]).startswith(("INV", "CKINV")):
            return []
        middle = self.routed.net_of.get((inst, "Y"))
        seconds = [load for load, pin in self.routed.pins_of.get(middle, []) if load != inst]
        if not seconds or any(load == "PIN" or not family(self.routed.master[load]).startswith(("INV", "CKINV"))
                              for load in seconds):
            return []
        return [self.routed.net_of.get((load, "Y")) for load in seconds]

    def routed_pin(self, gate, master, pin, base_net):
        source = self.base_source(base_net)
        group = [name for name in self.inputs[master] if name[0] == pin[0]] if AND_OR.match(family(master)) \
            else sorted(self.inputs[master]) if SYMMETRIC.match(family(master)) else [pin]
        for name in [pin] + [name for name in group if name != pin]:
            net = self.routed.net_of.get((gate, name))
            if net and self.routed_source(net) == source:
                return name
        return None

    def descend(self, revised_net, base_net, depth):
        base_values, revised_values = self.values
        revised_net = self.skip_buffers(self.revised, revised_net)
        base_net = self.skip_buffers(self.base, base_net)
        if base_values[base_net] == revised_values[revised_net]:
            return [], []
        revised_driver = self.revised.driver.get(revised_net)
        base_driver = self.base.driver.get(base_net)
        if depth > self.args.depth or not revised_driver or not base_driver or "port" in (revised_driver[0], base_driver[0]):
            return None
        revised_master, revised_pins = self.revised.cells[revised_driver[0]]
        base_master, base_pins = self.base.cells[base_driver[0]]
        gate = def_name(base_driver[0])
        if (self.sequential(revised_master) or self.sequential(base_master)
                or family(revised_master) != family(base_master) or revised_driver[1] != base_driver[1]
                or family(self.routed.master.get(gate, "")) != family(base_master)):
            return None
        if len([pin for pin in self.outputs[base_master]]) != 1:
            return None
        pairs = self.pair_inputs(revised_master, revised_pins, base_pins)
        moves, gates = [], [gate]
        for pin, revised_input, base_input in pairs:
            if base_values[self.skip_buffers(self.base, base_input)] == revised_values[self.skip_buffers(self.revised, revised_input)]:
                continue
            below = self.descend(revised_input, base_input, depth + 1)
            if below is None:
                routed = self.routed_pin(gate, base_master, pin, base_input)
                if routed is None:
                    return None
                moves.append((gate, routed, revised_input))
            else:
                moves += below[0]
                gates += below[1]
        return moves, gates

    def pair_inputs(self, master, revised_pins, base_pins):
        base_values, revised_values = self.values
        inputs = sorted(pin for pin in revised_pins if pin not in self.outputs[master])
        kind = family(master)
        if not (SYMMETRIC.match(kind) or AND_OR.match(kind)):
            return [(pin, revised_pins[pin], base_pins[pin]) for pin in inputs]
        pairs = []
        free = set(inputs)
        for pin in inputs:
            value = revised_values[self.skip_buffers(self.revised, revised_pins[pin])]
            for other in sorted(free):
                if (SYMMETRIC.match(kind) or other[0] == pin[0]) and \
                        base_values[self.skip_buffers(self.base, base_pins[other])] == value:
                    pairs.append((other, revised_pins[pin], base_pins[other]))
                    free.discard(other)
                    break
            else:
                pairs.append((None, revised_pins[pin], None))
        leftover = sorted(free)
        result = []
        for other, revised_input, base_input in pairs:
            if other is None:
                other = next((name for name in leftover if SYMMETRIC.match(kind) or name[0] == revised_input and False), None)
                other = leftover.pop(0) if other is None else other
                base_input = base_pins[other]
            result.append((other, revised_input, base_input))
        return result

    # Base nets whose loads can take a revised net instead. A net qualifies
    # when every endpoint it reaches changes, and the endpoint then matches
    # the revision on every simulated pattern.
    def base_endpoints(self, net):
        if net in self.reach:
            return self.reach[net]
        found = set()
        seen = {net}
        stack = [net]
        while stack and len(found) <= self.args.reach:
            current = stack.pop()
            for inst, pin in self.host.loads.get(current, []):
                if inst == "port":
                    found.add(("port", pin))
                    continue
                master, pins = self.host.cells[inst]
                if self.sequential(master):
                    found.add((register_key(inst), pin))
                    continue
                for name in self.outputs[master]:
                    if name in pins and pins[name] not in seen:
                        seen.add(pins[name])
                        stack.append(pins[name])
        self.reach[net] = found if len(found) <= self.args.reach else None
        return self.reach[net]

    # Loads of a base net through its buffers. Repair may have cloned or
    # rebuilt the driver, and then some of them hang on other nets.
    def base_loads(self, net):
        loads = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for inst, pin in self.host.loads.get(current, []):
                if inst == "port":
                    loads.add(("PIN", pin))
                    continue
                master, pins = self.host.cells[inst]
                if self.buffer(master):
                    stack.extend(pins[name] for name in self.outputs[master] if name in pins)
                else:
                    loads.add((def_name(inst), pin))
        return loads

    def cone(self, netlist, net, limit):
        found = []
        seen = {net}
        queue = [net]
        while queue and len(found) < limit:
            current = queue.pop(0)
            found.append(current)
            driver = netlist.driver.get(current)
            if not driver or driver[0] == "port":
                continue
            master, pins = netlist.cells[driver[0]]
            if self.sequential(master):
                continue
            for name, value in pins.items():
                if name not in self.outputs[master] and value not in seen:
                    seen.add(value)
                    queue.append(value)
        return found

    def evaluate(self, cone, overrides):
        values = self.host_values
        mask = (1 << (64 * len(self.densities))) - 1
        local = dict(overrides)
        for net in sorted(cone, key=self.position.__getitem__):
            if net in overrides:
                continue
            driver = self.host.driver.get(net)
            if not driver or driver[0] == "port":
                continue
            master, pins = self.host.cells[driver[0]]
            if self.sequential(master) or family(master) in ("TIELO", "TIEHI"):
                continue
            inputs = {name: value for name, value in pins.items() if name not in self.outputs[master]}
            if not any(value in local for value in inputs.values()):
                continue
            local[net] = self.gate_value(master, driver[1],
                                         {name: local.get(value, values[value]) for name, value in inputs.items()}, mask)
        return local

    def substitute(self):
        base_values, revised_values = self.host_values, self.values[1]
        mask = (1 << (64 * len(self.densities))) - 1
        self.reach = {}
        self.position = {net: index for index, net in enumerate(self.order[id(self.host)])}
        base_points = self.endpoints(self.host)
        revised_points = self.endpoints(self.revised)
        self.revised_registers = {register_key(inst): inst for inst, (master, _) in self.revised.cells.items()
                                  if self.sequential(master)}
        changed = sorted(point for point, (inst, net) in revised_points.items()
                         if inst != "port" and point in base_points
                         and base_values[base_points[point][1]] != revised_values[net])
        changed_set = set(changed)
        by_value = defaultdict(list)
        for net in self.order[id(self.revised)]:
            by_value[revised_values[net]].append(net)
        print(f"eco_patch: {len(changed)} endpoints differ in simulation", flush=True)
        substitutes = {}
        overrides = {}
        unresolved = []
        for point in changed:
            base_net = base_points[point][1]
            revised_net = revised_points[point][1]
            target = revised_values[revised_net]
            cone = self.cone(self.host, base_net, self.args.cone)
            if overrides and self.evaluate(cone, {net: value for net, value in overrides.items() if net in cone}).get(
                    base_net, base_values[base_net]) == target:
                continue
            candidates = []
            for net in cone:
                driver = self.host.driver.get(net)
                if not driver or driver[0] == "port" or net in substitutes:
                    continue
                master = self.host.cells[driver[0]][0]
                if self.sequential(master) or self.buffer(master):
                    continue
                reach = self.base_endpoints(net)
                if reach is None:
                    continue
                candidates.append((-len(reach & changed_set), len(reach - changed_set), self.position[net], net))
            revised_cone = None
            found = None
            for _, _, _, net in sorted(candidates)[:self.args.candidates]:
                fixed = {name: value for name, value in overrides.items() if name in cone}
                low = self.evaluate(cone, {**fixed, net: 0}).get(base_net, base_values[base_net])
                high = self.evaluate(cone, {**fixed, net: mask}).get(base_net, base_values[base_net])
                care = low ^ high
                if (low ^ target) & ~care & mask:
                    continue
                wanted = ~(high ^ target) & care & mask
                for inverted in (False, True):
                    if inverted:
                        wanted ^= care
                    if care == mask:
                        matches = by_value.get(wanted, [])
                    else:
                        if revised_cone is None:
                            revised_cone = self.cone(self.revised, revised_net, self.args.cone)
                        matches = [name for name in revised_cone if not (revised_values[name] ^ wanted) & care]
                    matches = sorted(matches, key=lambda name: self.label(name)[0] != "class")
                    for match in matches[:4]:
                        value = revised_values[match] ^ (mask if inverted else 0)
                        if self.harmless(net, value, overrides, changed_set, base_points, revised_points):
                            found = (net, (match, inverted), value)
                            break
                    if found:
                        break
                if found:
                    break
            if found is None:
                unresolved.append(point)
                continue
            match, inverted = found[1]
            source = self.skip_buffers(self.revised, match)
            driver = self.revised.driver.get(source)
            if inverted and driver and driver[0] != "port" and family(self.revised.cells[driver[0]][0]) == "INV":
                match, inverted = self.revised.cells[driver[0]][1]["A"], False
            substitutes[found[0]] = (match, inverted)
            overrides[found[0]] = found[2]
        print(f"eco_patch: {len(substitutes)} base nets take new logic, {len(unresolved)} endpoints rebuilt", flush=True)
        return substitutes, unresolved

    # Check the endpoints that a replaced net reaches beyond the one it was
    # chosen for
    def harmless(self, net, value, overrides, changed_set, base_points, revised_points):
        revised_values = self.values[1]
        for point in self.base_endpoints(net):
            if point[0] == "port" or point not in base_points or point not in revised_points:
                return False
            base_net = base_points[point][1]
            cone = self.cone(self.host, base_net, self.args.cone)
            if net not in cone:
                return False
            fixed = {name: other for name, other in overrides.items() if name in cone}
            fixed[net] = value
            result = self.evaluate(cone, fixed).get(base_net, self.host_values[base_net])
            if result != revised_values[revised_points[point][1]] and point not in changed_set:
                return False
        return True

    def base_name(self, key):
        if key not in self.base_registers:
            raise PatchError(f"no register {key} in the base netlist")
        return self.base_registers[key]

    def reconnect_port(self, port, target):
        net = self.routed.port_net.get(port)
        drivers = [(inst, pin) for inst, pin in self.routed.pins_of.get(net, [])
                   if inst != "PIN" and pin in self.outputs[self.routed.master[inst]]]
        if len(drivers) != 1 or family(self.routed.master[drivers[0][0]]) != "BUF":
            raise PatchError(f"output {port} is not driven by one port buffer in the routed database")
        buffer = drivers[0][0]
        old = self.routed.net_of.get((buffer, "A"))
        self.reconnected.append((buffer, "A", old, target))

    # Cells of the routed database that drive nothing once the pins move
    def sweep(self):
        loads = defaultdict(set)
        drivers = defaultdict(list)
        for net, pins in self.routed.pins_of.items():
            for inst, pin in pins:
                if inst == "PIN":
                    loads[net].add(("PIN", pin))
                elif pin in self.outputs.get(self.routed.master.get(inst, ""), ()):
                    drivers[net].append(inst)
                else:
                    loads[net].add((inst, pin))
        removed_pins = {(inst, pin) for inst, pin, _, _ in self.reconnected}
        for inst in self.removed_registers:
            name = def_name(inst)
            for (cell, pin), net in list(self.routed.net_of.items()):
                if cell == name:
                    removed_pins.add((cell, pin))
        self.dead = [def_name(inst) for inst in self.removed_registers]
        queue = []
        for inst, pin in removed_pins:
            net = self.routed.net_of.get((inst, pin))
            if net:
                loads[net].discard((inst, pin))
                queue.append(net)
        dead = set(self.dead)
        while queue:
            net = queue.pop()
            if loads[net] or self.new_loads.get(net):
                continue
            for inst in drivers.get(net, []):
                master = self.routed.master[inst]
                if inst in dead or self.sequential(master) or fnmatch.fnmatch(inst, self.args.keep):
                    continue
                if family(master).startswith(("TAP", "FILL", "DECAP", "TIE")):
                    continue
                outs = [self.routed.net_of.get((inst, pin)) for pin in self.outputs[master]]
                if any(out and (loads[out] or self.new_loads.get(out)) for out in outs):
                    continue
                dead.add(inst)
                self.dead.append(inst)
                for pin in self.inputs[master]:
                    source = self.routed.net_of.get((inst, pin))
                    if source:
                        loads[source].discard((inst, pin))
                        queue.append(source)

    # Simulate the routed database with every edit and compare each endpoint
    # with the revision
    def verify_routed(self):
        cells = {inst: (master, dict(pins)) for inst, (master, pins) in self.graph.cells.items()}
        for name, master, kind, clock in self.cells:
            cells[name] = (master, {})
        for name, pin, target in self.connections:
            cells[name][1][pin] = target[1]
        for inst, pin, old, target in self.reconnected:
            cells[inst][1][pin] = target[1]
        for inst in self.dead:
            del cells[inst]
        edited = Graph(cells, self.graph.ports, self.graph.port_net, self.outputs)
        self.keys[id(edited)] = {}
        self.order[id(edited)] = []
        for net in list(edited.driver):
            self.key(edited, net)
        values = self.simulate(edited)
        revised_values = self.values[1]
        registers = {register_key(inst): inst for inst, (master, _) in cells.items() if self.sequential(master)}
        wrong = []
        for point, (inst, net) in self.endpoints(self.revised).items():
            if inst == "port":
                if fnmatch.fnmatch(point[1], self.args.free_ports):
                    continue
                routed_net = self.graph.port_net.get(point[1])
            else:
                routed_inst = registers.get(point[0])
                if routed_inst is None:
                    raise PatchError(f"register {point[0]} is not in the edited database")
                routed_net = cells[routed_inst][1].get(point[1])
            if routed_net is None or values.get(routed_net) != revised_values[net]:
                wrong.append(f"{point[0]}/{point[1]}")
        if wrong:
            raise PatchError(f"{len(wrong)} endpoints of the edited database differ from the revision "
                             f"in simulation, such as {wrong[:4]}")
        print(f"eco_patch: every endpoint of the edited routed database matches the revision in simulation", flush=True)

    # Tcl of odb commands
    def write(self, path):
        logic = sum(1 for cell in self.cells if cell[2] == "logic")
        flops = len(self.cells) - logic
        with open(path, "w") as tcl:
            tcl.write("# Page-boundary ECO edits\n\n")
            tcl.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
            tcl.write("set eco_cells {}\nset eco_registers {}\nset eco_nets {}\n")
            tcl.write("set eco_reconnected {}\nset eco_removed {}\nset eco_old_nets {}\n\n")
            tcl.write("# Create the cells\n")
            for name, master, kind, clock in self.cells:
                create = f"[odb::dbInst_create $block [$db findMaster {master}] {tcl_word(name)}]"
                if kind == "logic":
                    tcl.write(f"lappend eco_cells {create}\n")
                else:
                    tcl.write(f"lappend eco_registers [list {create} {kind} {tcl_word(clock)}]\n")
            tcl.write("\n# Create the nets\n")
            for net in self.nets:
                tcl.write(f"lappend eco_nets [odb::dbNet_create $block {tcl_word(net)}]\n")
            tcl.write("\n# Connect the new cells\n")
            for name, pin, target in self.connections:
                tcl.write(f"[[$block findInst {tcl_word(name)}] findITerm {pin}] connect [$block findNet {tcl_word(target[1])}]\n")
            tcl.write("\n# Move the changed pins to their new nets\n")
            for inst, pin, old, target in self.reconnected:
                tcl.write(f"set inst [$block findInst {tcl_word(inst)}]\n")
                tcl.write("set held [$inst isDoNotTouch]\n$inst setDoNotTouch 0\n")
                tcl.write(f"set iterm [$inst findITerm {pin}]\n")
                if old:
                    tcl.write(f"lappend eco_old_nets [$iterm getNet]\n$iterm disconnect\n")
                tcl.write(f"$iterm connect [$block findNet {tcl_word(target[1])}]\n")
                tcl.write("$inst setDoNotTouch $held\n")
                tcl.write("lappend eco_reconnected $iterm\n")
            tcl.write("\n# Remove the cells that drive nothing now\n")
            for inst in self.dead:
                tcl.write(f"set inst [$block findInst {tcl_word(inst)}]\n")
                tcl.write("$inst setDoNotTouch 0\n")
                tcl.write("foreach iterm [$inst getITerms] { if {[$iterm getNet] ne \"NULL\"} { lappend eco_old_nets [$iterm getNet] } }\n")
                tcl.write(f"lappend eco_removed [list {tcl_word(inst)} [[$inst getMaster] getName]]\n")
                tcl.write("odb::dbInst_destroy $inst\n")
            tcl.write("\n# Nets reused by the new logic\n")
            tcl.write(f"set eco_reused_nets {{{' '.join(tcl_word(net) for net in sorted(self.reused))}}}\n")
            tcl.write(f"puts \"eco_patch: {logic} logic cells, {flops} flops, {len(self.nets)} nets, "
                      f"{len(self.reconnected)} pins moved, {len(self.dead)} cells removed\"\n")
        return logic, flops


def main():
    parser = argparse.ArgumentParser(description="Write the ECO edits of a routed database as odb commands.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--def", dest="routed", required=True, help="DEF of the routed base database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells")
    parser.add_argument("--proof-inputs", type=int, default=14, help="most cut nets in the proof of a pair")
    parser.add_argument("--proof-cells", type=int, default=300, help="most cells in the proof of a pair")
    parser.add_argument("--proof-tries", type=int, default=6, help="candidates tried for each net")
    parser.add_argument("--cone", type=int, default=400, help="most nets searched in the cone of an endpoint")
    parser.add_argument("--candidates", type=int, default=60, help="most base nets tried for an endpoint")
    parser.add_argument("--reach", type=int, default=4000, help="most endpoints that a replaced net may reach")
    parser.add_argument("--tcl", required=True, help="Tcl file of edits to write")
    parser.add_argument("--scan-flop", required=True, help="scan flop that new plain flops become")
    parser.add_argument("--plain-flops", required=True, help="pattern of the flops that have a scan twin")
    parser.add_argument("--scan-exclude", required=True, help="pattern of the flops left out of scan")
    parser.add_argument("--free-ports", default="scan_out*", help="pattern of the outputs that the layout drives")
    parser.add_argument("--keep", default="spare_*", help="pattern of the cells never removed")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L", help="inverter for a net that takes the complement")
    parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
    parser.add_argument("--limit", type=int, default=400, help="most new cells")
    args = parser.parse_args()

    try:
        print("eco_patch: reading the libraries", flush=True)
        outputs, inputs, blocks = read_lef(args.lef)
        print(f"eco_patch: reading {args.base}", flush=True)
        base = Netlist(args.base, outputs, blocks)
        print(f"eco_patch: reading {args.revised}", flush=True)
        revised = Netlist(args.revised, outputs, blocks)
        print(f"eco_patch: reading {args.routed}", flush=True)
        routed = Routed(args.routed)
        for netlist in (base, revised):
            unknown = {master for master, _ in netlist.cells.values() if master not in outputs}
            if unknown:
                raise PatchError(f"no LEF for {sorted(unknown)[:3]}")
        print("eco_patch: reading the cell functions", flush=True)
        functions = read_liberty(args.liberty)
        patch = Patch(base, revised, routed, outputs, inputs, blocks, functions, args)
        patch.prepare()
        patch.index_base()
        patch.classify()
        patch.compare()
        print(f"eco_patch: {len(patch.added_registers)} new registers, {len(patch.removed_registers)} removed, "
              f"{len(patch.changed)} changed endpoints", flush=True)
        for point, inst, _ in patch.changed:
            print(f"eco_patch: changed {inst if inst != 'port' else 'port'} {point[1]}")
        patch.build()
        patch.sweep()
        patch.verify_routed()
        logic, flops = patch.write(args.tcl)
    except PatchError as error:
        print(f"eco_patch: error: {error}", file=sys.stderr)
        return 1
    print(f"eco_patch: {logic} new logic cells, {flops} new flops, {len(patch.nets)} new nets, "
          f"{len(patch.reused)} base nets reused, {len(patch.reconnected)} pins moved, "
          f"{len(patch.dead)} cells removed")
    print(f"eco_patch: edits in {args.tcl}")
    if logic + flops > args.limit:
        print(f"eco_patch: error: {logic + flops} new cells, over the limit of {args.limit}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
