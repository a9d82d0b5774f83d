#!/usr/bin/env python3
# Functional ECO patch for the routed database

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

CELL_FAMILY = re.compile(r"^(.*?)x[0-9p]+f?_ASAP7_75t_(?:R|L|SL|SRAM)$")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
INVERTERS = ("INV", "CKINV")
WIDTH = 256
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


def family(master):
    match = CELL_FAMILY.match(master)
    return match.group(1) if match else master


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".").lstrip("\\")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def leaf_value(label):
    return random.Random(label).getrandbits(WIDTH)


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



# Routed database, from its DEF
class Routed:
    def __init__(self, path):
        self.master = {}
        self.place = {}
        self.pins_of = defaultdict(list)
        self.port_net = {}
        self.port_dir = {}
        section = None
        current = None
        reading = False
        component = None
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
                if section == "COMPONENTS":
                    if words[0] == "-":
                        component = plain(words[1])
                        self.master[component] = words[2]
                    for status in ("PLACED", "FIXED"):
                        if status in words and component:
                            at = words.index(status)
                            self.place[component] = (int(words[at + 2]), int(words[at + 3]))
                elif section == "PINS":
                    if words[0] == "-":
                        pin_name = plain(words[1])
                        if "NET" in words:
                            self.port_net[pin_name] = plain(words[words.index("NET") + 1])
                    if "DIRECTION" in words:
                        self.port_dir[pin_name] = words[words.index("DIRECTION") + 1].lower()
                elif section == "NETS":
                    if words[0] == "-":
                        current = plain(words[1])
                        reading = True
                        words = words[2:]
                    if current is None or not reading:
                        continue
                    index = 0
                    while index < len(words):
                        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            inst, pin = plain(words[index + 1]), plain(words[index + 2])
                            self.pins_of[current].append((inst, pin))
                            index += 4
                        elif words[index] in ("+", ";"):
                            reading = False
                            break
                        else:
                            index += 1


# Synthesized netlist in the shape of the routed database, for the same edits
class Written:
    def __init__(self, path):
        self.master = {}
        self.place = {}
        self.pins_of = defaultdict(list)
        self.port_net = {}
        self.port_dir = {}
        with open(path) as source:
            self.text = source.read()
        body = re.sub(r"//[^\n]*", "", self.text)
        body = body[body.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in [word.strip() for word in match.group(4).split(",")]:
                    name = name.lstrip("\\").strip()
                    if match.group(2) is None:
                        bits = [name]
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    for bit in bits:
                        self.port_net[bit] = bit
                        self.port_dir[bit] = head
            elif head in ("wire", "assign", "module"):
                if head == "assign":
                    raise PatchError(f"{path}: assign statements are not read")
                continue
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise PatchError(f"{path}: cannot read {statement[:80]}")
                master, name = match.group(1), match.group(2).lstrip("\\")
                self.master[name] = master
                for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                    value = value.strip()
                    if value:
                        self.pins_of[Delta.net(value)].append((name, pin))


# Registers of a synthesized netlist: source name to instance, pin and polarity
def read_ladder(path):
    registers = {}
    with open(path) as ladder:
        for line in ladder:
            if line.startswith("#") or line.startswith("stage\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                continue
            source, fate, inst, pin, polarity = fields[:5]
            registers[source] = (fate, inst, pin, polarity)
    return registers


# Bit-level netlist of the base RTL, with its names
class Reference:
    def __init__(self, path, top):
        with open(path) as source:
            module = json.load(source)["modules"][top]
        self.cells = module["cells"]
        self.names = defaultdict(list)
        self.bits = {}
        for name, entry in module["netnames"].items():
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            upto = entry.get("upto", 0)
            for index, bit in enumerate(bits):
                if len(bits) == 1:
                    label = name
                else:
                    label = f"{name}[{offset + (len(bits) - 1 - index if upto else index)}]"
                self.bits[label] = bit
                self.names[bit].append(label)
        self.ports = {}
        for name, entry in module["ports"].items():
            for index, bit in enumerate(entry["bits"]):
                label = name if len(entry["bits"]) == 1 else f"{name}[{index}]"
                self.ports[label] = (entry["direction"], bit)
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                kind = cell["type"]
                output = pin in ("Y", "Q") if kind.startswith("$_") else directions.get(pin) == "output"
                if output:
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, index)

    def simulate(self, registers):
        values = {}
        for label, (direction, bit) in self.ports.items():
            if direction == "input":
                values[bit] = leaf_value(f"port:{label}")
        stored = 0
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "$_DFF_P_":
                bit = cell["connections"]["Q"][0]
                source = next((label for label in self.names[bit] if label in registers), None)
                if source is None:
                    values[bit] = leaf_value(f"unmatched:{name}")
                else:
                    values[bit] = leaf_value(f"register:{source}")
                    stored += 1
            elif not kind.startswith("$_"):
                directions = cell.get("port_directions", {})
                for pin, bits in cell["connections"].items():
                    if directions.get(pin) != "output":
                        continue
                    for index, bit in enumerate(bits):
                        label = pin if len(bits) == 1 else f"{pin}[{index}]"
                        values[bit] = leaf_value(f"macro:{name}:{label}")
        for bit in list(self.driver):
            self.evaluate(bit, values)
        self.values = values
        self.d_values = {}
        for name, cell in self.cells.items():
            if cell["type"] != "$_DFF_P_":
                continue
            bit = cell["connections"]["Q"][0]
            source = next((label for label in self.names[bit] if label in registers), None)
            if source is not None:
                data = cell["connections"]["D"][0]
                self.evaluate(data, values)
                self.d_values[source] = values[data]
        return stored

    def evaluate(self, top, values):
        stack = [top]
        while stack:
            bit = stack[-1]
            if bit in values:
                stack.pop()
                continue
            if bit in ("0", "x", "z"):
                values[bit] = 0
                stack.pop()
                continue
            if bit == "1":
                values[bit] = MASK
                stack.pop()
                continue
            if bit not in self.driver:
                values[bit] = leaf_value(f"undriven:{bit}")
                stack.pop()
                continue
            name, pin, index = self.driver[bit]
            cell = self.cells[name]
            inputs = {key: bits[0] for key, bits in cell["connections"].items() if key not in ("Y", "Q")}
            missing = [value for value in inputs.values() if value not in values]
            if missing:
                stack.extend(missing)
                continue
            value = {key: values[item] for key, item in inputs.items()}
            kind = cell["type"]
            if kind == "$_AND_":
                result = value["A"] & value["B"]
            elif kind == "$_OR_":
                result = value["A"] | value["B"]
            elif kind == "$_XOR_":
                result = value["A"] ^ value["B"]
            elif kind == "$_NOT_":
                result = MASK ^ value["A"]
            elif kind == "$_MUX_":
                result = (value["A"] & (MASK ^ value["S"])) | (value["B"] & value["S"])
            else:
                raise PatchError(f"reference cell {name} of type {kind} cannot be evaluated")
            values[bit] = result
            stack.pop()


# Routed netlist, evaluated cell by cell from the Liberty functions
class Layout:
    def __init__(self, routed, outputs, functions, blocks):
        self.routed = routed
        self.outputs = outputs
        self.functions = functions
        self.blocks = blocks
        self.cells = {inst: {} for inst in routed.master}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pins in routed.pins_of.items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                self.cells[inst][pin] = net
                master = routed.master[inst]
                if pin in outputs[master] or pin.split("[")[0] in outputs[master]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for name, direction in routed.port_dir.items():
            net = routed.port_net.get(name)
            if net is not None and direction == "input":
                self.driver[net] = ("PIN", name)
        self.compiled = {}

    def sequential(self, master):
        return master in self.blocks or family(master).startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC"))

    def simulate(self, registers):
        by_instance = {inst: (source, pin, polarity) for source, (fate, inst, pin, polarity) in registers.items()
                       if fate == "kept"}
        values = {}
        stored = 0
        for net, (inst, pin) in self.driver.items():
            if inst == "PIN":
                values[net] = leaf_value(f"port:{pin}")
                continue
            master = self.routed.master[inst]
            if master in self.blocks:
                values[net] = leaf_value(f"macro:{inst}:{pin}")
            elif self.sequential(master):
                if inst in by_instance and by_instance[inst][1] == pin:
                    source, kept_pin, polarity = by_instance[inst]
                    value = leaf_value(f"register:{source}")
                    values[net] = MASK ^ value if polarity == "inverted" else value
                    stored += 1
                else:
                    values[net] = leaf_value(f"routed:{inst}:{pin}")
        for net in list(self.driver):
            self.evaluate(net, values)
        self.values = values
        return stored

    def evaluate(self, top, values):
        stack = [top]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net not in self.driver:
                values[net] = leaf_value(f"undriven:{net}")
                stack.pop()
                continue
            inst, pin = self.driver[net]
            master = self.routed.master[inst]
            kind = family(master)
            if kind == "TIELO":
                values[net] = 0
                stack.pop()
                continue
            if kind == "TIEHI":
                values[net] = MASK
                stack.pop()
                continue
            pins = self.cells[inst]
            inputs = {name: value for name, value in pins.items()
                      if name not in self.outputs[master] and name.split("[")[0] not in self.outputs[master]}
            missing = [value for value in inputs.values() if value not in values]
            if missing:
                if len(stack) > 2_000_000:
                    raise PatchError(f"combinational loop through {net}")
                stack.extend(missing)
                continue
            code = self.compiled.get((master, pin))
            if code is None:
                text = self.functions.get(master, {}).get(pin)
                if text is None:
                    raise PatchError(f"no function for {master} pin {pin}")
                code = self.compiled[(master, pin)] = compile_function(text)
            values[net] = eval(code, {"MASK": MASK, "pins": {name: values[value] for name, value in inputs.items()}})
            stack.pop()

    def is_repeater(self, inst):
        return family(self.routed.master.get(inst, "")).startswith(BUFFERS + INVERTERS)

    def repeater_input(self, net):
        inst, pin = self.driver.get(net, ("PIN", ""))
        if inst == "PIN" or not self.is_repeater(inst):
            return None
        return self.cells[inst].get("A")


# Ports of the hand-written change and the base nets they stand for
def read_anchors(path):
    anchors = []
    with open(path) as table:
        for line in table:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            port, direction, kind, anchor, width, offset = line.split()
            anchors.append((port, direction, kind, anchor, int(width), int(offset)))
    return anchors


def port_label(port, bit):
    return f"{port}_{bit}"


class Anchors:
    def __init__(self, reference, layout, registers, args):
        self.reference = reference
        self.layout = layout
        self.registers = registers
        self.args = args
        self.by_value = defaultdict(list)
        for net, value in layout.values.items():
            self.by_value[value].append(net)
        places = [place for inst, place in layout.routed.place.items() if inst.startswith(args.center)]
        if not places and layout.routed.place:
            raise PatchError(f"no placed cell matches {args.center}")
        places = places or [(0, 0)]
        self.center = (sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))

    def distance(self, net):
        inst, pin = self.layout.driver.get(net, ("PIN", ""))
        x, y = self.layout.routed.place.get(inst, (0, 0))
        return abs(x - self.center[0]) + abs(y - self.center[1])

    def register_bits(self, anchor):
        bits = {}
        for source, (fate, inst, pin, polarity) in self.registers.items():
            if source == anchor:
                bits[0] = source
            elif source.startswith(anchor + "[") and source.endswith("]"):
                index = source[len(anchor) + 1:-1]
                if index.isdigit():
                    bits[int(index)] = source
        if not bits:
            raise PatchError(f"no register {anchor} in the base")
        return bits

    def net_bits(self, anchor):
        bits = {}
        for label, bit in self.reference.bits.items():
            if label == anchor:
                bits[0] = bit
            elif label.startswith(anchor + "[") and label.endswith("]") and label[len(anchor) + 1:-1].isdigit():
                bits[int(label[len(anchor) + 1:-1])] = bit
        if not bits:
            raise PatchError(f"no net {anchor} in the base RTL")
        return bits

    def matches(self, value):
        same = [(net, False) for net in self.by_value.get(value, [])]
        complement = [(net, True) for net in self.by_value.get(MASK ^ value, [])]
        return same + complement

    def resolve(self, anchors):
        replaced = {anchor for port, direction, kind, anchor, width, offset in anchors if direction == "output"}
        table = []
        for port, direction, kind, anchor, width, offset in anchors:
            if kind == "clock":
                table.append({"port": port, "bit": None, "direction": direction, "kind": kind, "anchor": anchor})
                continue
            if kind in ("q", "d"):
                for bit, source in sorted(self.register_bits(anchor).items())[:width]:
                    fate, inst, pin, polarity = self.registers[source]
                    if fate != "kept":
                        raise PatchError(f"register {source} was {fate} by synthesis")
                    ref_bit = self.reference.bits.get(source)
                    if kind == "q":
                        net = self.layout.cells[inst][pin]
                        inverted = polarity == "inverted"
                        expected = self.reference.values.get(ref_bit)
                    else:
                        net = self.layout.cells[inst]["D"]
                        inverted = polarity != "inverted"
                        expected = self.reference.d_values.get(source)
                    value = self.layout.values[net]
                    if expected is None or value != (MASK ^ expected if inverted else expected):
                        raise PatchError(f"{kind} of {source} on {net} does not simulate as the RTL")
                    table.append({"port": port, "bit": offset + bit, "direction": direction, "kind": kind,
                                  "anchor": source, "net": net, "inverted": inverted, "inst": inst})
                continue
            for bit, ref_bit in sorted(self.net_bits(anchor).items())[:width]:
                value = self.reference.values[ref_bit]
                entry = {"port": port, "bit": offset + bit, "direction": direction, "kind": kind,
                         "anchor": f"{anchor}[{bit}]"}
                if value in (0, MASK):
                    entry["constant"] = int(value == MASK)
                    table.append(entry)
                    continue
                found = self.matches(value)
                if not found:
                    raise PatchError(f"no routed net simulates as {anchor}[{bit}]")
                wanted = self.args.polarity.get((port, offset + bit)) if self.args.polarity else None
                if wanted is not None:
                    found = [item for item in found if item[1] == wanted]
                    if not found:
                        raise PatchError(f"no routed net simulates as {anchor}[{bit}] with the wanted polarity")
                names = {net for net, inverted in found}
                roots = [(net, inverted) for net, inverted in found if self.layout.repeater_input(net) not in names]
                if anchor in replaced:
                    if len(roots) != 1:
                        raise PatchError(f"{anchor}[{bit}] has {len(roots)} root nets: {roots[:4]}")
                    net, inverted = roots[0]
                else:
                    net, inverted = min(found, key=lambda item: self.distance(item[0]))
                entry.update({"net": net, "inverted": inverted, "copies": len(found)})
                table.append(entry)
        return table


def write_wrapper(path, module, instance, table, ports):
    lines = [f"// ECO wrapper of {module}, with the base's polarity at each port", ""]
    declared = []
    body = []
    widths = defaultdict(int)
    for entry in table:
        if entry["bit"] is not None:
            widths[entry["port"]] = max(widths[entry["port"]], entry["bit"] + 1)
    for entry in table:
        port = entry["port"]
        if entry["kind"] == "clock":
            declared.append(f"input wire {port}")
            continue
        bit = entry["bit"]
        label = port_label(port, bit)
        if "constant" in entry:
            if entry["direction"] == "input":
                body.append(f"  assign {port}_value[{bit}] = 1'b{entry['constant']};")
            continue
        invert = "~" if entry["inverted"] else ""
        if entry["direction"] == "input":
            declared.append(f"input wire {label}")
            body.append(f"  assign {port}_value[{bit}] = {invert}{label};")
        else:
            declared.append(f"output wire {label}")
            body.append(f"  assign {label} = {invert}{port}_value[{bit}];")
    lines.append(f"module {module}_layout (")
    lines.append(",\n".join(f"  {item}" for item in declared))
    lines.append(");")
    lines.append("")
    for port, width in sorted(widths.items()):
        lines.append(f"  wire [{width - 1}:0] {port}_value;")
    lines.append("")
    lines.extend(body)
    lines.append("")
    lines.append(f"  {module} {instance} (")
    connections = []
    for port in ports:
        if port in widths:
            connections.append(f"    .{port} ({port}_value)")
        else:
            connections.append(f"    .{port} ({port})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# Synthesized change, one module of library cells
class Delta:
    def __init__(self, path, module, outputs):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
        if not start:
            raise PatchError(f"{path}: no module {module}")
        text = text[start.start():]
        text = text[:text.index("endmodule")]
        body = text[text.index(");") + 2:]
        self.ports = {}
        self.cells = {}
        self.alias = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                for name in re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement).split(","):
                    self.ports[self.net(name)] = head
            elif head == "wire":
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.alias[self.net(left)] = self.net(right)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise PatchError(f"{path}: cannot read {statement[:80]}")
                master, name, text = match.group(1), match.group(2).lstrip("\\"), match.group(3)
                pins = {pin: self.net(value) for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", text)}
                self.cells[name] = (master, pins)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        text = re.sub(r"\s+", "", text)
        if re.fullmatch(r"1'[bh]0", text):
            return "const0"
        if re.fullmatch(r"1'[bh]1", text):
            return "const1"
        return text

    def source(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


class Edits:
    def __init__(self, args, table, delta, outputs):
        self.args = args
        self.delta = delta
        self.outputs = outputs
        self.port = {}
        for entry in table:
            if entry["kind"] == "clock":
                self.clock = entry["anchor"]
                self.clock_port = entry["port"]
            elif "net" in entry:
                self.port[port_label(entry["port"], entry["bit"])] = entry
        self.cells = []
        self.nets = []
        self.connections = []
        self.moves = []
        self.ties = []
        self.names = {}
        self.skipped = 0

    def tidy(self, text):
        return re.sub(r"[^A-Za-z0-9_]", "_", text)

    # The net of the layout that a net of the change stands for
    def target(self, net):
        net = self.delta.source(net)
        if net in ("const0", "const1"):
            return ("tie", net)
        if net in self.port and self.delta.ports.get(net) == "input":
            return ("base", self.port[net]["net"])
        if net not in self.names:
            self.names[net] = f"{self.args.prefix}n_{self.tidy(net)}"
            self.nets.append(self.names[net])
        return ("new", self.names[net])

    # A buffer that only repeats a port or a constant is left out
    def repeats(self, name):
        master, pins = self.delta.cells[name]
        if family(master) != "BUF":
            return False
        source = self.delta.source(pins["A"])
        return source in ("const0", "const1") or self.delta.ports.get(source) == "input" or \
            (self.delta.driver.get(source, ("", ""))[0] in self.delta.cells and
             family(self.delta.cells[self.delta.driver[source][0]][0]) in ("TIELO", "TIEHI"))

    def value_of(self, net):
        net = self.delta.source(net)
        driver = self.delta.driver.get(net)
        while driver and self.repeats(driver[0]):
            net = self.delta.source(self.delta.cells[driver[0]][1]["A"])
            driver = self.delta.driver.get(net)
        if driver and family(self.delta.cells[driver[0]][0]) in ("TIELO", "TIEHI"):
            return "const0" if family(self.delta.cells[driver[0]][0]) == "TIELO" else "const1"
        return net

    def build(self, registers, revised):
        flops = 0
        for name, (master, pins) in sorted(self.delta.cells.items()):
            kind = family(master)
            if kind in ("TIELO", "TIEHI") or self.repeats(name):
                self.skipped += 1
                continue
            if kind.startswith("DFF"):
                source = next((source for source, (fate, inst, pin, polarity) in registers.items()
                               if inst == name), None)
                if source is None or not source.startswith(self.args.from_prefix):
                    raise PatchError(f"flop {name} of the change has no register name")
                revised_source = self.args.to_prefix + source[len(self.args.from_prefix):]
                if revised_source not in revised or revised[revised_source][0] != "kept":
                    raise PatchError(f"register {revised_source} is not kept in the revision's synthesis")
                if revised[revised_source][3] != registers[source][3]:
                    raise PatchError(f"register {revised_source} has another polarity in the revision")
                cell = revised[revised_source][1]
                if not self.args.verilog_in:
                    cell = def_name(cell)
                self.cells.append((cell, master if self.args.verilog_in else self.args.scan_flop, "scan", self.clock))
                flops += 1
                for pin in ("D", "QN"):
                    self.connections.append((cell, pin, self.target(self.value_of(pins[pin])
                                                                    if pin == "D" else pins[pin])))
                continue
            cell = f"{self.args.prefix}{len(self.cells) + 1}"
            self.cells.append((cell, master, "logic", ""))
            for pin, net in sorted(pins.items()):
                if pin in self.outputs[master]:
                    self.connections.append((cell, pin, self.target(net)))
                else:
                    self.connections.append((cell, pin, self.target(self.value_of(net))))
        for port, direction in sorted(self.delta.ports.items()):
            if direction != "output" or port not in self.port:
                continue
            entry = self.port[port]
            value = self.value_of(port)
            if value in self.port and self.port[value]["net"] == entry["net"] and \
                    self.port[value]["inverted"] == entry["inverted"] and self.delta.ports.get(value) == "input":
                continue
            self.moves.append((entry, self.target(value)))
        return flops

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
            ties = {"const0": "TIELOx1_ASAP7_75t_R", "const1": "TIEHIx1_ASAP7_75t_R"}
            used = sorted({target[1] for *rest, target in self.connections if target[0] == "tie"} |
                          {target[1] for entry, target in self.moves if target[0] == "tie"})
            for value in used:
                tcl.write(f"lappend eco_cells [odb::dbInst_create $block [$db findMaster {ties[value]}] "
                          f"{self.args.prefix}tie_{value}]\n")
            tcl.write("\n# Create the nets\n")
            for net in self.nets + [f"{self.args.prefix}{value}" for value in used]:
                tcl.write(f"lappend eco_nets [odb::dbNet_create $block {tcl_word(net)}]\n")
            for value in used:
                pin = "L" if value == "const0" else "H"
                tcl.write(f"[[$block findInst {self.args.prefix}tie_{value}] findITerm {pin}] connect "
                          f"[$block findNet {self.args.prefix}{value}]\n")

            def net_of(target):
                return f"{self.args.prefix}{target[1]}" if target[0] == "tie" else target[1]

            tcl.write("\n# Move the changed loads to their new drivers\n")
            for entry, target in self.moves:
                destination = tcl_word(net_of(target))
                if entry["kind"] == "d":
                    tcl.write(f"set iterm [[$block findInst {tcl_word(entry['inst'])}] findITerm D]\n")
                    tcl.write(f"lappend eco_old_nets [$iterm getNet]\n")
                    tcl.write(f"detach $iterm\nattach $iterm [$block findNet {destination}]\n")
                    tcl.write("lappend eco_reconnected $iterm\n")
                    continue
                tcl.write(f"set net [$block findNet {tcl_word(entry['net'])}]\n")
                tcl.write("lappend eco_old_nets $net\n")
                tcl.write("foreach iterm [$net getITerms] {\n")
                tcl.write("  if {[$iterm isOutputSignal]} continue\n")
                tcl.write(f"  detach $iterm\n  attach $iterm [$block findNet {destination}]\n")
                tcl.write("  lappend eco_reconnected $iterm\n}\n")
            tcl.write("\n# Connect the new cells\n")
            for name, pin, target in self.connections:
                tcl.write(f"attach [[$block findInst {tcl_word(name)}] findITerm {pin}] "
                          f"[$block findNet {tcl_word(net_of(target))}]\n")
            tcl.write(f"puts \"eco_patch: {logic} logic cells, {flops} flops, {len(self.nets)} nets, "
                      f"{len(self.moves)} base nets changed\"\n")
        return logic, flops


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_verilog(self, source, destination, outputs):
    with open(source) as handle:
        text = handle.read()
    base = Written(source)
    end = text.rindex("endmodule")
    head, tail = text[:end], text[end:]
    statements = head.split(";")
    index = {}
    for number, statement in enumerate(statements):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "module"):
            index[match.group(2).lstrip("\\")] = number

    def net_of(target):
        return f"{self.args.prefix}{target[1]}" if target[0] == "tie" else target[1]

    def move(inst, pin, old, new):
        number = index[inst]
        pattern = re.compile(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(verilog_name(old).strip())))
        statements[number], count = pattern.subn(f".{pin}({verilog_name(new)})", statements[number])
        if count != 1:
            raise PatchError(f"pin {inst}/{pin} is not on {old}")

    moved = 0
    for entry, target in self.moves:
        new = net_of(target)
        if entry["kind"] == "d":
            move(entry["inst"], "D", entry["net"], new)
            moved += 1
            continue
        for inst, pin in base.pins_of[entry["net"]]:
            master = base.master[inst]
            if pin in outputs[master]:
                continue
            move(inst, pin, entry["net"], new)
            moved += 1
    ties = {"const0": ("TIELOx1_ASAP7_75t_R", "L"), "const1": ("TIEHIx1_ASAP7_75t_R", "H")}
    used = sorted({target[1] for *rest, target in self.connections if target[0] == "tie"} |
                  {target[1] for entry, target in self.moves if target[0] == "tie"})
    lines = ["", "  // Page-boundary ECO edits, written by scripts/eco_patch.py"]
    for net in self.nets + [f"{self.args.prefix}{value}" for value in used]:
        lines.append(f"  wire {verilog_name(net)};")
    pins = defaultdict(list)
    for name, pin, target in self.connections:
        pins[name].append((pin, net_of(target)))
    for name, master, kind, clock in self.cells:
        if kind != "logic":
            pins[name].append(("CLK", clock))
        body = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins[name])
        lines.append(f"  {master} {verilog_name(name)} ({body});")
    for value in used:
        master, pin = ties[value]
        lines.append(f"  {master} {self.args.prefix}tie_{value} (.{pin}({self.args.prefix}{value}));")
    with open(destination, "w") as handle:
        handle.write(";".join(statements) + "\n".join(lines) + "\n" + tail)
    logic = sum(1 for cell in self.cells if cell[2] == "logic")
    print(f"eco_patch: {moved} pins of the base netlist moved to the new logic")
    return logic, len(self.cells) - logic


Edits.write_verilog = write_verilog


def patch_main(args):
    with open(args.table) as source:
        table = json.load(source)
    outputs, inputs, blocks = read_lef(args.lef)
    delta = Delta(args.netlist, args.module, outputs)
    edits = Edits(args, table, delta, outputs)
    flops = edits.build(read_ladder(args.ladder), read_ladder(args.revised_ladder))
    if args.verilog_in:
        logic, flops = edits.write_verilog(args.verilog_in, args.verilog_out, outputs)
    else:
        logic, flops = edits.write(args.tcl)
    print(f"eco_patch: {logic} logic cells and {flops} flops to add, {edits.skipped} buffers and ties "
          f"of the synthesis left out, {len(edits.moves)} base nets changed")
    if logic + flops > args.limit:
        print(f"eco_patch: {logic + flops} new cells before spare gates take their share, "
              f"against the stage's limit of {args.limit}")


def anchors_main(args):
    anchors = read_anchors(args.anchors)
    registers = read_ladder(args.ladder)
    args.polarity = {}
    if args.polarity_from:
        with open(args.polarity_from) as source:
            for entry in json.load(source):
                if "inverted" in entry:
                    args.polarity[(entry["port"], entry["bit"])] = entry["inverted"]
    outputs, inputs, blocks = read_lef(args.lef)
    functions = read_liberty(args.liberty)
    print(f"eco_patch: reading {args.reference}", flush=True)
    reference = Reference(args.reference, args.top)
    stored = reference.simulate(registers)
    print(f"eco_patch: base RTL simulated, {stored} register bits matched by name", flush=True)
    print(f"eco_patch: reading {args.routed}", flush=True)
    base = Written(args.routed) if args.routed.endswith(".v") else Routed(args.routed)
    layout = Layout(base, outputs, functions, blocks)
    stored = layout.simulate(registers)
    print(f"eco_patch: routed base simulated, {stored} flops matched by name", flush=True)
    table = Anchors(reference, layout, registers, args).resolve(anchors)
    for entry in table:
        if entry["kind"] == "clock":
            continue
        where = f"constant {entry['constant']}" if "constant" in entry else \
            f"{'~' if entry['inverted'] else ''}{entry['net']}"
        print(f"eco_patch: {entry['direction']:6s} {port_label(entry['port'], entry['bit']):24s} {entry['anchor']:48s} {where}")
    ports = []
    for port, direction, kind, anchor, width, offset in anchors:
        if port not in ports:
            ports.append(port)
    with open(args.table, "w") as out:
        json.dump(table, out, indent=1)
    write_wrapper(args.wrapper, args.module, args.instance, table, ports)
    print(f"eco_patch: {len(table)} port bits placed on the routed base, wrapper in {args.wrapper}")


def main():
    parser = argparse.ArgumentParser(description="Place a hand-written change on the nets of a routed database.")
    commands = parser.add_subparsers(dest="command", required=True)
    place = commands.add_parser("anchors", help="find the base nets of the change's ports")
    place.add_argument("--reference", required=True, help="bit-level netlist of the base RTL, as JSON")
    place.add_argument("--top", default="cowes_ser")
    place.add_argument("--ladder", required=True, help="register table of the base synthesis")
    place.add_argument("--def", dest="routed", required=True, help="DEF of the routed base, or its synthesized netlist (.v)")
    place.add_argument("--lef", nargs="+", required=True)
    place.add_argument("--liberty", nargs="+", required=True)
    place.add_argument("--anchors", required=True, help="ports of the change and the base nets they stand for")
    place.add_argument("--module", required=True, help="hand-written module of the change")
    place.add_argument("--instance", required=True, help="its instance in the wrapper")
    place.add_argument("--center", required=True, help="start of the names of the cells the change sits among")
    place.add_argument("--table", required=True, help="JSON table of the port bits to write")
    place.add_argument("--wrapper", required=True, help="wrapper to write for synthesis")
    place.add_argument("--polarity-from", help="table whose polarity each port bit must keep")
    patch = commands.add_parser("patch", help="write the odb edits from the synthesized change")
    patch.add_argument("--table", required=True)
    patch.add_argument("--netlist", required=True, help="synthesized wrapper")
    patch.add_argument("--module", required=True, help="top of the synthesized wrapper")
    patch.add_argument("--ladder", required=True, help="register table of the wrapper's synthesis")
    patch.add_argument("--revised-ladder", required=True, help="register table of the revision's synthesis")
    patch.add_argument("--from-prefix", required=True, help="start of the wrapper's register names")
    patch.add_argument("--to-prefix", required=True, help="start of the same registers in the revision")
    patch.add_argument("--lef", nargs="+", required=True)
    patch.add_argument("--scan-flop", required=True)
    patch.add_argument("--prefix", default="eco_")
    patch.add_argument("--limit", type=int, default=400)
    patch.add_argument("--tcl", help="odb edits to write for the routed base")
    patch.add_argument("--verilog-in", help="synthesized base netlist to edit instead")
    patch.add_argument("--verilog-out", help="edited netlist to write")
    args = parser.parse_args()
    try:
        if args.command == "anchors":
            anchors_main(args)
        else:
            patch_main(args)
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
