#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : trace and check the scan chains of both levels
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys
import time


class NetlistError(Exception):
    pass


# ============================================================================
# Structural Verilog reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
  | (?P<other>\S)
""", re.S | re.X)

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "logic", "wand", "wor"}


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment", "attribute", "directive"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            if not PLAIN_NAME.match(value):
                kind = "escaped"
            else:
                kind = "name"
        elif kind == "number":
            value = value.replace(" ", "")
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit] * 4
            else:
                bits += list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += [digit] * 3 if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    bits = ["x" if bit in "xz?" else bit for bit in bits]
    if len(bits) < width:
        bits = ["0"] * (width - len(bits)) + bits
    return ["'" + bit for bit in bits[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        result = {}
        for port in self.port_order:
            for bit in self.bits(port):
                result[bit] = self.directions.get(port)
        return result


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token[1]!r} "
                               f"(token {self.position})")
        self.position += 1
        return token

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value == "module":
                module = self.module()
                result[module.name] = module
            elif value == "primitive":
                while self.take()[1] != "endprimitive":
                    pass
        return result

    def range(self):
        self.take("[")
        msb = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
        else:
            lsb = msb
        self.take("]")
        return msb, lsb

    def integer(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.path}: expected an index, found {value!r}")
        return int(value)

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            port_range = None
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                    port_range = None
                elif value in DECLARATIONS or value == "signed":
                    continue
                elif value == "[":
                    self.position -= 1
                    port_range = self.range()
                elif value == ",":
                    continue
                else:
                    module.port_order.append(value)
                    if direction:
                        module.directions[value] = direction
                        if port_range:
                            module.ranges[value] = port_range
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                self.assignment(module)
            elif value in ("specify", "initial", "always", "always_ff", "always_comb",
                           "always_latch", "function", "task", "generate", "parameter",
                           "localparam", "defparam", "timeunit", "timeprecision", "genvar"):
                raise NetlistError(f"{self.path}: module {module.name} is not structural "
                                   f"({value})")
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} in module {module.name}")

    def skip_group(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def declaration(self, module):
        kind = self.take()[1]
        declared_range = None
        while True:
            value = self.peek()[1]
            if value in DECLARATIONS or value == "signed":
                self.take()
            elif value == "[":
                declared_range = self.range()
            else:
                break
        while True:
            name = self.take()[1]
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if declared_range:
                module.ranges[name] = declared_range
            if self.peek()[1] == "=":
                self.take("=")
                rhs = self.expression(module)
                module.assigns.append((module.bits(name), rhs))
            if self.take()[1] == ";":
                return

    def assignment(self, module):
        while True:
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            module.assigns.append((lhs, rhs))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.skip_group()
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise NetlistError(f"{self.path}: instance array {name} is not supported")
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}: instance {name} of {cell} is connected "
                                   f"by position")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                bits = None
            else:
                bits = self.expression(module)
            self.take(")")
            connections[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = []
                while True:
                    inner += self.expression(module)
                    if self.take()[1] == "}":
                        break
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                msb, lsb = self.range()
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            return module.bits(value)
        raise NetlistError(f"{self.path}: unexpected {value!r} in an expression")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


# ============================================================================
# Cell library
# ============================================================================

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
LIBRARY_MODULE = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule",
                            re.S)
LIBRARY_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?"
                          r"(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*?)(?=[;)]|\binput\b|\boutput\b|\binout\b|$)",
                          re.S)
PRIMITIVE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)
OTHER_GATE = re.compile(r"^\s*(and|or|nand|nor|xor|xnor|bufif\d|notif\d|altos_\w+)\s*\(", re.M)


def library_key(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


class Library:
    """Pin directions and widths of kit cells and macros, read from their models."""

    def __init__(self):
        self.cells = {}
        self.function = {}

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for match in LIBRARY_MODULE.finditer(text):
            name, header, body = match.groups()
            pins = {}
            widths = {}
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            for source in (header or "", body):
                for port in LIBRARY_PORT.finditer(source):
                    direction, width, names = port.groups()
                    for pin in re.findall(r"[A-Za-z_]\w*", names):
                        if pin in ("wire", "reg", "logic", "signed"):
                            continue
                        pins[pin] = direction
                        if width:
                            msb, lsb = (int(value) for value in re.findall(r"\d+", width))
                            widths[pin] = (msb, lsb)
            bit_pins = {}
            for pin, direction in pins.items():
                if pin in widths:
                    msb, lsb = widths[pin]
                    step = -1 if msb >= lsb else 1
                    for index in range(msb, lsb + step, step):
                        bit_pins[f"{pin}[{index}]"] = direction
                else:
                    bit_pins[pin] = direction
            self.cells[name] = (pins, widths, bit_pins)
            gates = PRIMITIVE.findall(body)
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if (len(gates) == 1 and len(inputs) == 1 and len(outputs) == 1
                    and not OTHER_GATE.search(body)
                    and gates[0][1] == outputs[0] and gates[0][2] == inputs[0]):
                self.function[name] = ("buffer" if gates[0][0] == "buf" else "inverter",
                                       inputs[0], outputs[0])

    def lookup(self, cell):
        return self.cells.get(cell) or self.cells.get(library_key(cell))


# ============================================================================
# Flattening
# ============================================================================

class Design:
    CONSTANT = {"'0": 0, "'1": 1, "'x": 2}

    def __init__(self, modules, library, top, partition):
        self.modules = modules
        self.library = library
        self.partition = partition
        self.parent = [0, 1, 2]
        self.instances = []
        self.ports = {}
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        module = modules[top]
        bindings = {}
        for bit, direction in module.port_bits().items():
            if direction is None:
                raise NetlistError(f"port {bit} of {top} has no direction")
            bindings[bit] = self.new_net()
            self.ports[bit] = (direction, bindings[bit])
        self.elaborate(module, "", bindings, "top" if partition else top)
        self.finish()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < 3 and second < 3:
            raise NetlistError("two constants are joined")
        if second < 3:
            first, second = second, first
        self.parent[second] = first

    def elaborate(self, module, prefix, bindings, level):
        local = dict(bindings)

        def net(bit):
            if bit in self.CONSTANT:
                return self.CONSTANT[bit]
            if bit not in local:
                local[bit] = self.new_net()
            return local[bit]

        for lhs, rhs in module.assigns:
            if len(rhs) < len(lhs):
                rhs = ["'0"] * (len(lhs) - len(rhs)) + rhs
            for left, right in zip(lhs, rhs[len(rhs) - len(lhs):]):
                self.union(net(left), net(right))

        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                child_bits = child.port_bits()
                child_bindings = {}
                for pin, bits in connections.items():
                    if bits is None:
                        continue
                    if pin in child.ranges or pin in child.directions:
                        targets = child.bits(pin)
                    elif pin in child_bits:
                        targets = [pin]
                    else:
                        raise NetlistError(f"{path}: {cell} has no port {pin}")
                    width = min(len(targets), len(bits))
                    for target, bit in zip(targets[len(targets) - width:],
                                           bits[len(bits) - width:]):
                        child_bindings[target] = net(bit)
                child_level = path if cell == self.partition else level
                self.elaborate(child, path + "/", child_bindings, child_level)
                continue
            entry = self.library.lookup(cell)
            if entry is None:
                raise NetlistError(f"{path}: no model for cell {cell}")
            pins, widths, bit_pins = entry
            pin_nets = {}
            for pin, bits in connections.items():
                if bits is None:
                    continue
                if pin in widths:
                    msb, lsb = widths[pin]
                    step = -1 if msb >= lsb else 1
                    targets = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                elif pin in pins or pin in bit_pins:
                    targets = [pin]
                else:
                    raise NetlistError(f"{path}: cell {cell} has no pin {pin}")
                width = min(len(targets), len(bits))
                for target, bit in zip(targets[len(targets) - width:], bits[len(bits) - width:]):
                    pin_nets[target] = net(bit)
            self.instances.append((path, cell, level, pin_nets))

    def finish(self):
        self.driver = {}
        self.loads = {}
        for net, value in ((0, 0), (1, 1), (2, 2)):
            self.driver[net] = ("constant", value, None)
        for bit, (direction, net) in self.ports.items():
            root = self.find(net)
            if direction == "input":
                self.set_driver(root, ("port", bit, None))
            else:
                self.loads.setdefault(root, []).append(("port", bit, None))
        for index, (path, cell, level, pin_nets) in enumerate(self.instances):
            bit_pins = self.library.lookup(cell)[2]
            for pin in pin_nets:
                root = self.find(pin_nets[pin])
                pin_nets[pin] = root
                if bit_pins[pin] == "output":
                    self.set_driver(root, ("cell", index, pin))
                else:
                    self.loads.setdefault(root, []).append(("cell", index, pin))

    def set_driver(self, net, driver):
        if net in self.driver and net > 2:
            raise NetlistError(f"net with two drivers: {self.describe(self.driver[net])} "
                               f"and {self.describe(driver)}")
        if net <= 2 and driver[0] != "constant":
            raise NetlistError(f"{self.describe(driver)} drives a constant")
        self.driver[net] = driver

    def describe(self, driver):
        kind, item, pin = driver
        if kind == "cell":
            path, cell = self.instances[item][:2]
            return f"{path}/{pin} ({cell})"
        if kind == "port":
            return f"port {item}"
        return f"constant {item}"


# ============================================================================
# Cell kinds
# ============================================================================

class Kinds:
    def __init__(self, library):
        self.library = library
        self.cache = {}

    def __call__(self, cell):
        if cell in self.cache:
            return self.cache[cell]
        key = library_key(cell)
        base = key[:-len("_ASAP7_75t_R")] if key.endswith("_ASAP7_75t_R") else key
        kind = ("logic", None)
        match = re.match(r"SDF([HL])x\d+$", base)
        if match:
            kind = ("scan_flop", "rise" if match.group(1) == "H" else "fall")
        elif re.match(r"DFF([HL])Q", base):
            kind = ("flop", "rise" if base[3] == "H" else "fall")
        elif re.match(r"DFFASR", base):
            kind = ("flop", "rise")
        elif re.match(r"D([HL])Lx\d+$", base):
            kind = ("latch", "high" if base[1] == "H" else "low")
        elif re.match(r"ICGx", base):
            kind = ("clock_gate", None)
        elif key in self.library.function:
            kind = (self.library.function[key][0], None)
        self.cache[cell] = kind
        return kind


# ============================================================================
# Checks
# ============================================================================

class Checker:
    def __init__(self, design, kinds, args):
        self.design = design
        self.kinds = kinds
        self.args = args
        self.failures = []
        self.notes = []
        self.clock_cache = {}

    def fail(self, message):
        self.failures.append(message)

    def back(self, net):
        """Follow a net back through buffers and inverters to its first other driver."""
        design = self.design
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError("loop of buffers and inverters")
            seen.add(net)
            driver = design.driver.get(net)
            if driver is None:
                return None, inversions
            if driver[0] != "cell":
                return driver, inversions
            path, cell, level, pins = design.instances[driver[1]]
            kind = self.kinds(cell)[0]
            if kind in ("buffer", "inverter"):
                function = design.library.function[library_key(cell)]
                if function[1] not in pins:
                    return None, inversions
                net = pins[function[1]]
                inversions ^= kind == "inverter"
                continue
            return driver, inversions

    def clock(self, net):
        """Root port and inversion of a clock net, through buffers and clock gates."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        design = self.design
        inversions = 0
        start = net
        for _ in range(200):
            driver, flips = self.back(net)
            inversions ^= flips
            if driver is None:
                result = (None, "undriven clock net")
                break
            if driver[0] == "port":
                result = (driver[1], inversions)
                break
            if driver[0] == "constant":
                result = (None, f"clock tied to {driver[1]}")
                break
            path, cell, level, pins = design.instances[driver[1]]
            if self.kinds(cell)[0] == "clock_gate" and driver[2] == "GCLK" and "CLK" in pins:
                net = pins["CLK"]
                continue
            result = (None, f"clock passes through {path} ({cell})")
            break
        else:
            result = (None, "clock path too deep")
        self.clock_cache[start] = result
        return result

    def element(self, index):
        path, cell, level, pins = self.design.instances[index]
        kind, edge = self.kinds(cell)
        if "CLK" not in pins:
            return {"name": path, "cell": cell, "level": level, "kind": kind, "index": index,
                    "clock": None, "clock_problem": "CLK unconnected"}
        root, inversion = self.clock(pins["CLK"])
        record = {"name": path, "cell": cell, "level": level, "kind": kind, "index": index,
                  "clock": root}
        if root is None:
            record["clock_problem"] = inversion
            return record
        if kind in ("scan_flop", "flop"):
            rising = (edge == "rise") != bool(inversion)
            record["edge"] = "rise" if rising else "fall"
        elif kind == "latch":
            open_high = (edge == "high") != bool(inversion)
            record["transparent"] = "high" if open_high else "low"
        return record

    # ------------------------------------------------------------------------
    # Chains
    # ------------------------------------------------------------------------

    def trace(self, port):
        design = self.design
        direction, net = design.ports[port]
        net = design.find(net)
        elements = []
        inversions = 0
        visited = set()
        while True:
            driver, flips = self.back(net)
            inversions ^= flips
            if driver is None:
                return None, elements, inversions, f"{port}: scan path ends on an undriven net"
            if driver[0] == "port":
                match = re.match(rf"{self.args.scan_in}\[(\d+)\]$", driver[1])
                if not match:
                    return None, elements, inversions, f"{port}: scan path starts at port {driver[1]}"
                return int(match.group(1)), elements, inversions, None
            if driver[0] == "constant":
                return None, elements, inversions, f"{port}: scan path tied to {driver[1]}"
            index = driver[1]
            if index in visited:
                return None, elements, inversions, f"{port}: scan path loops"
            visited.add(index)
            path, cell, level, pins = design.instances[index]
            kind = self.kinds(cell)[0]
            if kind == "scan_flop" and driver[2] == "QN":
                elements.append((index, inversions))
                inversions ^= 1
                if "SI" not in pins:
                    return None, elements, inversions, f"{port}: SI of {path} unconnected"
                net = pins["SI"]
            elif kind == "latch" and driver[2] == "Q":
                elements.append((index, inversions))
                if "D" not in pins:
                    return None, elements, inversions, f"{port}: D of {path} unconnected"
                net = pins["D"]
            else:
                return None, elements, inversions, (f"{port}: scan path driven by "
                                                    f"{design.describe(driver)}")

    def run(self):
        args = self.args
        design = self.design
        started = time.time()
        scan_outs = sorted((bit for bit, (direction, net) in design.ports.items()
                            if direction == "output"
                            and re.match(rf"{args.scan_out}\[\d+\]$", bit)),
                           key=lambda bit: int(bit.split("[")[1][:-1]))
        scan_ins = sorted((bit for bit, (direction, net) in design.ports.items()
                           if direction == "input"
                           and re.match(rf"{args.scan_in}\[\d+\]$", bit)),
                          key=lambda bit: int(bit.split("[")[1][:-1]))
        if not scan_outs or not scan_ins:
            raise NetlistError("the top has no scan_in or scan_out ports")

        chains = []
        used_inputs = {}
        membership = {}
        for port in scan_outs:
            source, reversed_elements, total, problem = self.trace(port)
            output_index = int(port.split("[")[1][:-1])
            if problem:
                self.fail(problem)
                continue
            if source in used_inputs:
                self.fail(f"scan_in[{source}] reaches both scan_out[{used_inputs[source]}] "
                          f"and scan_out[{output_index}]")
            used_inputs[source] = output_index
            records = []
            for index, after in reversed(reversed_elements):
                record = self.element(index)
                record["parity"] = total ^ after
                records.append(record)
                membership.setdefault(index, []).append(output_index)
            chains.append({"scan_in": source, "scan_out": output_index,
                           "parity": total, "elements": records})
        for port in scan_ins:
            index = int(port.split("[")[1][:-1])
            if index not in used_inputs:
                self.fail(f"{port} reaches no scan_out")

        self.check_chains(chains)
        self.check_flops(membership)
        self.check_enables()
        self.elapsed = time.time() - started
        return chains

    def check_chains(self, chains):
        args = self.args
        required = args.chains if args.top else self.partition_chains()
        if len(chains) != required:
            self.fail(f"{len(chains)} chains traced, {required} required")
        for chain in chains:
            flops = [element for element in chain["elements"] if element["kind"] == "scan_flop"]
            chain["length"] = len(flops)
            chain["latches"] = sum(element["kind"] == "latch" for element in chain["elements"])
            label = f"chain scan_in[{chain['scan_in']}] -> scan_out[{chain['scan_out']}]"
            for element in chain["elements"]:
                if element.get("clock_problem"):
                    self.fail(f"{label}: clock of {element['name']}: {element['clock_problem']}")
                elif element["clock"] not in args.scan_clocks:
                    self.fail(f"{label}: {element['name']} is clocked by {element['clock']}, "
                              f"which is not a scan clock")
            if not flops:
                self.fail(f"{label}: no scan flip-flop")
                continue

            # Joins between clocks and levels
            previous = None
            latches = []
            chain["joins"] = 0
            for element in chain["elements"]:
                if element["kind"] == "latch":
                    latches.append(element)
                    continue
                if previous is not None:
                    crossing = (previous["level"] != element["level"]
                                or previous["clock"] != element["clock"])
                    if crossing:
                        chain["joins"] += 1
                        self.check_lockup(label, previous, element, latches)
                    elif latches:
                        self.notes.append(f"{label}: lockup latch {latches[0]['name']} "
                                          f"between flip-flops of one clock and level")
                previous = element
                latches = []

            last = flops[-1]
            if self.is_first_stage(last["name"]):
                chain["end_problem"] = f"{label}: ends on synchronizer first stage {last['name']}"
                self.fail(chain["end_problem"])

            levels = []
            for element in flops:
                if not levels or levels[-1][0] != element["level"]:
                    levels.append([element["level"], 0])
                levels[-1][1] += 1
            chain["segments"] = levels

        lengths = [chain["length"] for chain in chains if "length" in chain]
        if lengths and self.args.top:
            mean = sum(lengths) / len(lengths)
            worst = max(abs(length - mean) for length in lengths)
            self.mean = mean
            self.worst = worst
            for chain in chains:
                if "length" not in chain:
                    continue
                deviation = (chain["length"] - mean) / mean if mean else 0.0
                chain["deviation"] = deviation
                if abs(deviation) > args.tolerance:
                    self.fail(f"chain scan_in[{chain['scan_in']}]: {chain['length']} flip-flops, "
                              f"{100 * deviation:+.2f}% from the mean of {mean:.1f}")

        # Chains through each partition copy
        self.copies = {}
        if not args.top:
            return
        for chain in chains:
            for level, count in chain.get("segments", []):
                if level == "top":
                    continue
                self.copies.setdefault(level, []).append(count)
        expected = self.partition_chains()
        for level in sorted(self.partition_levels()):
            segments = self.copies.get(level, [])
            chains_through = sum(1 for chain in chains
                                 if any(segment[0] == level for segment in chain.get("segments", [])))
            if chains_through != expected or len(segments) != expected:
                self.fail(f"partition {level}: {len(segments)} segments on {chains_through} "
                          f"chains, {expected} required")

    def check_lockup(self, label, launch, capture, latches):
        where = f"{label}: join {launch['name']} ({launch['level']}, {launch['clock']}) -> " \
                f"{capture['name']} ({capture['level']}, {capture['clock']})"
        if not latches:
            self.fail(f"{where} has no lockup latch")
            return
        latch = latches[0]
        if latch.get("clock_problem"):
            return
        # The latch holds the launching flip-flop's data for half a cycle, so
        # it is closed while the launching clock is in its active phase.
        wanted = "low" if launch.get("edge") == "rise" else "high"
        if latch["clock"] != launch["clock"] or latch.get("transparent") != wanted:
            self.fail(f"{where}: lockup latch {latch['name']} is transparent "
                      f"{latch.get('transparent')} on {latch['clock']}, needs {wanted} on "
                      f"{launch['clock']}")
            return

        # A latch at the top hangs on the top's own tree. On the net of a
        # partition's clock pin it shared that pin's long wire and saw 548 ps
        # of clock slew. Its margin against the partition's launch is shown by
        # shift-mode timing, not here.
        if latch["level"] == "top":
            clock_net = self.design.instances[latch["index"]][3].get("CLK")
            inside = sorted({self.design.instances[item][2]
                             for kind, item, pin in self.design.loads.get(clock_net, [])
                             if kind == "cell" and self.design.instances[item][2] != "top"})
            if inside:
                self.fail(f"{where}: lockup latch {latch['name']} shares the clock net of "
                          f"{', '.join(inside)}")
        if len(latches) > 1:
            self.notes.append(f"{where}: {len(latches)} lockup latches in series")

    def partition_levels(self):
        return {level for path, cell, level, pins in self.design.instances if level != "top"}

    def partition_chains(self):
        module = self.design.modules.get(self.args.partition_module)
        if module is None:
            return 0
        return len(module.bits(self.args.scan_in))

    def is_first_stage(self, name):
        parts = [part for part in re.split(r"[./]", name) if part]
        for index, part in enumerate(parts[:-1]):
            instance = re.sub(r"\[\d+\]$", "", part)
            if instance in self.args.sync_instances:
                following = parts[index + 1]
                if re.match(rf"{self.args.first_stage}(\[|\$|$)", following):
                    return True
        return False

    # ------------------------------------------------------------------------
    # Every flip-flop
    # ------------------------------------------------------------------------

    def check_flops(self, membership):
        args = self.args
        design = self.design
        self.domains = {}
        self.first_stages = 0
        unscanned = []
        for index, (path, cell, level, pins) in enumerate(design.instances):
            kind = self.kinds(cell)[0]
            if kind == "latch" and index not in membership:
                self.notes.append(f"latch {path} is on no chain")
            if kind not in ("scan_flop", "flop"):
                continue
            root, inversion = self.clock(pins["CLK"]) if "CLK" in pins else (None, "CLK unconnected")
            if self.is_first_stage(path):
                self.first_stages += 1
            if root is None:
                self.fail(f"flip-flop {path}: {inversion}")
                continue
            self.domains.setdefault(root, [0, 0])
            self.domains[root][0] += 1
            chains = membership.get(index, [])
            if chains:
                self.domains[root][1] += 1
            if root in args.scan_clocks:
                if kind != "scan_flop":
                    unscanned.append(path)
                elif len(chains) != 1:
                    self.fail(f"scan flip-flop {path} ({root}) is on {len(chains)} chains")
            elif chains:
                self.fail(f"flip-flop {path} of clock {root} is on a chain")
        for path in unscanned[:20]:
            self.fail(f"flip-flop {path} is not a scan flip-flop")
        if len(unscanned) > 20:
            self.fail(f"{len(unscanned) - 20} more flip-flops are not scan flip-flops")
        if self.first_stages == 0:
            self.fail("no synchronizer first stage found by name, so the chain ends cannot be "
                      "judged")

    def check_enables(self):
        args = self.args
        design = self.design
        problems = []
        for path, cell, level, pins in design.instances:
            kind = self.kinds(cell)[0]
            if kind not in ("scan_flop", "clock_gate") or "CLK" not in pins:
                continue
            root = self.clock(pins["CLK"])[0]
            if root not in args.scan_clocks:
                continue
            if "SE" not in pins:
                problems.append(f"{path}: SE unconnected")
                continue
            driver, inversions = self.back(pins["SE"])
            if driver is None or driver[0] != "port" or driver[1] != args.scan_enable or inversions:
                source = design.describe(driver) if driver else "nothing"
                problems.append(f"{path}: SE driven by {source}"
                                + (" through an odd number of inverters" if inversions else ""))
        for problem in problems[:20]:
            self.fail(problem)
        if len(problems) > 20:
            self.fail(f"{len(problems) - 20} more scan or test enables not from {args.scan_enable}")


# ============================================================================
# Report
# ============================================================================

def report(checker, chains, args):
    print(f"{'chain':>5}  {'out':>3}  {'length':>6}  {'dev %':>6}  {'par':>3}  "
          f"{'latches':>7}  {'joins':>5}  segments")
    for chain in sorted(chains, key=lambda item: item["scan_in"]):
        segments = " ".join(f"{level}:{count}" for level, count in chain.get("segments", []))
        print(f"{chain['scan_in']:>5}  {chain['scan_out']:>3}  {chain.get('length', 0):>6}  "
              f"{100 * chain.get('deviation', 0):>+6.2f}  {chain['parity']:>3}  "
              f"{chain.get('latches', 0):>7}  {chain.get('joins', 0):>5}  {segments}")
    print()
    print(f"chains            {len(chains)}")
    if hasattr(checker, "mean"):
        print(f"mean length       {checker.mean:.1f} flip-flops")
        print(f"worst deviation   {checker.worst:.1f} flip-flops, "
              f"{100 * checker.worst / checker.mean:.2f}% (limit {100 * args.tolerance:.1f}%)")
    for level in sorted(getattr(checker, "copies", {})):
        segments = checker.copies[level]
        print(f"partition {level:<8}{len(segments)} chains, {sum(segments)} flip-flops")
    for root in sorted(getattr(checker, "domains", {}), key=str):
        total, chained = checker.domains[root]
        print(f"clock {root:<12}{total} flip-flops, {chained} on chains")
    print(f"synchronizer first stages found {getattr(checker, 'first_stages', 0)}")
    for note in checker.notes[:10]:
        print(f"note: {note}")
    if len(checker.notes) > 10:
        print(f"note: {len(checker.notes) - 10} more notes")
    for failure in checker.failures:
        print(f"FAIL {failure}")


def sync_instances(rtl_files, modules):
    names = set()
    pattern = re.compile(rf"^\s*(?:{'|'.join(modules)})\b\s*(?:#\s*\([^;]*?\))?\s*(\w+)\s*\(",
                         re.M)
    for path in rtl_files:
        with open(path) as handle:
            names.update(pattern.findall(handle.read()))
    return names


def options(argv=None):
    parser = argparse.ArgumentParser(description="Trace and check the scan chains.")
    parser.add_argument("--top", help="top netlist; without it the partition is checked alone")
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--top-module", default="secy_top")
    parser.add_argument("--partition-module", default="secy_port")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob("model/sram/*.sv")))
    parser.add_argument("--rtl", nargs="*", default=sorted(glob.glob("rtl/*/*.sv")))
    parser.add_argument("--sync-modules", nargs="*", default=["secy_sync", "secy_reset_sync"])
    parser.add_argument("--first-stage", default="stage1")
    parser.add_argument("--chains", type=int, default=64)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--scan-clocks", nargs="*", default=["clk", "pclk"])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--json", help="traced chains written here")
    return parser.parse_args(argv)


def read_library(args):
    """Cell and macro models, and the synchronizer instances named in the RTL."""
    library = Library()
    cell_files = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
    cell_files.append(os.path.join(args.cells, "empty.v"))
    if len(cell_files) < 2:
        raise NetlistError(f"no cell models in {args.cells}")
    for path in cell_files + list(args.macros):
        library.read(path)
    args.sync_instances = sync_instances(args.rtl, args.sync_modules)
    if not args.sync_instances:
        raise NetlistError("no synchronizer instances found in the RTL")
    return library


def main():
    args = options()

    started = time.time()
    try:
        library = read_library(args)
        modules = read_netlist(args.partition)
        if args.partition_module not in modules:
            raise NetlistError(f"{args.partition} holds no module {args.partition_module}")
        if args.top:
            top_modules = read_netlist(args.top)
            for name, module in top_modules.items():
                if name in modules and name != args.top_module:
                    raise NetlistError(f"module {name} is in both netlists")
                modules[name] = module
            design = Design(modules, library, args.top_module, args.partition_module)
        else:
            design = Design(modules, library, args.partition_module, None)
        read_seconds = time.time() - started
        checker = Checker(design, Kinds(library), args)
        chains = checker.run()
    except NetlistError as error:
        print(f"FAIL cannot read the netlists: {error}")
        print("SCAN CHAINS FAIL")
        return 1

    report(checker, chains, args)
    if args.json:
        for chain in chains:
            for element in chain["elements"]:
                element.pop("index", None)
        with open(args.json, "w") as handle:
            json.dump({"top": os.path.abspath(args.top) if args.top else None,
                       "partition": os.path.abspath(args.partition),
                       "chains": sorted(chains, key=lambda item: item["scan_in"])},
                      handle, indent=1)
    print(f"{len(design.instances)} cells read in {read_seconds:.1f} s, "
          f"checked in {checker.elapsed:.1f} s")
    if checker.failures:
        print(f"SCAN CHAINS FAIL ({len(checker.failures)} failures)")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
