#!/usr/bin/env python3
"""Check that the three copies of every voted register bit of ijroc share no logic."""

import argparse
import json
import os
import re
import sys
import time

CONFIG_BLOCK = r"u_core[./]u_config_registers[./]g_copy\[(\d)\][./]"
FRAMER_BLOCK = r"u_core[./]u_output_framer[./]g_sequence\[(\d)\][./]"
BIST_BLOCK = r"u_core[./]u_bist_controller[./]g_copy\[(\d)\][./]"
COPY = r"u_copy[./]"

# Voter groups in VOTE_STATUS order: name, bits, copy instance, registers in releases 2.2 and 2.1
GROUPS = [
    ("CONTROL", 5, CONFIG_BLOCK + COPY, [CONFIG_BLOCK + COPY + "control", CONFIG_BLOCK + "control_copy"]),
    ("TIMEOUT", 16, CONFIG_BLOCK + COPY, [CONFIG_BLOCK + COPY + "timeout", CONFIG_BLOCK + "timeout_copy"]),
    ("ECC_INJECT", 16, CONFIG_BLOCK + COPY,
     [CONFIG_BLOCK + COPY + "ecc_inject", CONFIG_BLOCK + "ecc_inject_copy"]),
    ("framer", 14, FRAMER_BLOCK + COPY, [FRAMER_BLOCK + COPY + "sequencer?", FRAMER_BLOCK + "sequence_copy"]),
    ("BIST", 29, BIST_BLOCK + COPY, [BIST_BLOCK + COPY + "state", BIST_BLOCK + "state"]),
]
REGISTER_SUFFIX = r"(?:_reg)?\[(\d+)\](?:_reg)?(?:\$\S*)?$"

# CONTROL bit 4 came with release 2.3, so earlier netlists hold one triplicated bit less
BIT_COUNTS = {80: {}, 79: {"CONTROL": 4}}

SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"}

# Bond pads and the pad ring's corner and filler cells carry no logic and have no Liberty view
PHYSICAL_CELLS = re.compile(r"^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+)$")


# Liberty
def default_liberty():
    flow = os.environ.get("FLOW_HOME", "")
    pdk = os.environ.get("PDK_ROOT", "")
    platform = os.path.join(flow, "platforms/ihp-sg13g2/lib")
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    return [
        os.path.join(platform, "sg13g2_stdcell_slow_1p08V_125C.lib"),
        os.path.join(platform, "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
        os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"),
        os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
    ]


LIBERTY_ITEM = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;', re.S)


class CellType:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.sequential = False
        self.clock_gate = False

    def finish(self):
        self.inputs = [pin for pin, way in self.direction.items() if way == "input"]
        self.outputs = [pin for pin, way in self.direction.items() if way in ("output", "inout")]
        self.support = {}
        self.follower = {}
        for pin in self.outputs:
            function = self.function.get(pin)
            if function is None:
                self.support[pin] = list(self.inputs)
                continue
            names = set(re.findall(r"[A-Za-z_]\w*", function))
            self.support[pin] = [name for name in self.inputs if name in names]
            bare = re.sub(r"[\s()]", "", function)
            if re.fullmatch(r"!?[A-Za-z_]\w*", bare) and bare.lstrip("!") in self.inputs:
                self.follower[pin] = bare.lstrip("!")
        self.tie = (not self.sequential and not self.clock_gate and bool(self.outputs)
                    and all(self.function.get(pin) in ("0", "1") for pin in self.outputs))


def read_liberty(paths):
    types = {}
    for path in paths:
        text = open(path).read()
        stack = []
        cell = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, close, attribute, value = match.groups()
            if close:
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                continue
            if group:
                name = argument.strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = CellType(name)
                    types[name] = cell
                elif cell and group in SEQUENTIAL_GROUPS:
                    cell.sequential = True
                continue
            if cell is None or len(stack) < 3:
                if cell is not None and attribute == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                continue
            kind, name = stack[-1]
            if kind not in ("pin", "bus", "bundle"):
                continue
            value = value.strip().strip('"')
            owner = stack[2] if stack[2][0] in ("bus", "bundle") else stack[-1]
            for pin in owner[1].split(","):
                pin = re.sub(r"\[.*$", "", pin.strip().strip('"'))
                if attribute == "direction" and (owner is stack[-1] or pin not in cell.direction):
                    cell.direction[pin] = value
                elif attribute == "function" and owner is stack[-1]:
                    cell.function[pin] = value
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif attribute == "clock_gate_enable_pin" and value == "true":
                    cell.enable_pins.add(pin)
    for cell in types.values():
        if cell.clock_gate:
            cell.sequential = False
        cell.finish()
    return types


# Verilog netlist
VERILOG_TOKEN = re.compile(
    r"\\(\S+)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)|(\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [("1" if int(text) >> index & 1 else "0") for index in range(31, -1, -1)]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].lower()
    bits = ""
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        bits = bin(int(digits))[2:]
    else:
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    width = int(width) if width else max(len(bits), 32)
    bits = bits[-width:].rjust(width, bits[0] if bits and bits[0] in "xz" else "0")
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []

    def bits(self, item):
        if item[0] == "constant":
            return item[1]
        name, select = item
        if select is None:
            select = self.ranges.get(name)
            if select is None:
                return [name]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expand(self, expression):
        return [bit for item in expression for bit in self.bits(item)]


class NetlistReader:
    def __init__(self, text):
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, word, based, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped))
            elif word is not None:
                self.tokens.append(("name", word))
            elif based is not None:
                self.tokens.append(("constant", based))
            elif number is not None:
                self.tokens.append(("number", number))
            elif symbol is not None:
                self.tokens.append(("symbol", symbol))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, wanted=None):
        token = self.peek()
        if token[0] == "end" or (wanted is not None and token[1] != wanted):
            raise ValueError(f"netlist: expected '{wanted}' at token {self.position}, found {token[1]!r}")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                return

    def read_range(self):
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        return high, low

    def read_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            items = []
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.read_expression()
                self.take("}")
                return inner * count
            while True:
                items.extend(self.read_expression())
                if self.take()[1] == "}":
                    return items
        self.take()
        if kind in ("constant", "number"):
            return [("constant", constant_bits(value))]
        if kind != "name":
            raise ValueError(f"netlist: unexpected {value!r} at token {self.position}")
        select = self.read_range() if self.peek()[1] == "[" else None
        return [(value, select)]

    def read_declaration(self, module, keyword):
        select = None
        while self.peek()[1] in ("wire", "reg", "signed", "logic") or self.peek()[1] == "[":
            if self.peek()[1] == "[":
                select = self.read_range()
            else:
                self.take()
        while True:
            name = self.take()[1]
            if select is not None:
                module.ranges[name] = select
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if keyword in ("supply0", "supply1"):
                module.assigns.append(([(name, None)], [("constant", ["'" + keyword[-1]])]))
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append(([(name, None)], self.read_expression()))
            if self.take()[1] in (";", ")"):
                return

    def read_module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DECLARATIONS:
                    self.take()
                    keyword = value
                    select = None
                    while self.peek()[1] in ("wire", "reg", "signed", "logic", "["):
                        if self.peek()[1] == "[":
                            select = self.read_range()
                        else:
                            self.take()
                    name = self.take()[1]
                    module.ports.append(name)
                    module.directions[name] = keyword
                    if select is not None:
                        module.ranges[name] = select
                elif kind == "name":
                    module.ports.append(self.take()[1])
                else:
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in DECLARATIONS:
                self.read_declaration(module, value)
            elif value == "assign":
                while True:
                    left = self.read_expression()
                    self.take("=")
                    module.assigns.append((left, self.read_expression()))
                    if self.take()[1] == ";":
                        break
            elif value in ("parameter", "localparam", "defparam", "specify", "timescale"):
                self.skip_to(";")
            elif kind == "name":
                self.read_instance(module, value)
            else:
                raise ValueError(f"netlist: cannot read {value!r} at token {self.position}")

    def read_instance(self, module, cell_type):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced()
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise ValueError(f"netlist: instance array {name} is not supported")
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            if self.peek()[1] != ".":
                raise ValueError(f"netlist: positional connection on {name}")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = self.read_expression() if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell_type, name, connections))

    def read(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.read_module()
                modules[module.name] = module
        return modules


class Design:
    """Flat view: cells with their pins' nets, net drivers and top ports."""

    def __init__(self, types):
        self.types = types
        self.cell_names = []
        self.cell_types = []
        self.cell_pins = []
        self.parent = {}
        self.unknown = set()
        self.top_inputs = set()

    def add_cell(self, name, cell_type, pins):
        if PHYSICAL_CELLS.match(cell_type):
            return
        if cell_type in self.types:
            self.cell_names.append(name)
            self.cell_types.append(self.types[cell_type])
            self.cell_pins.append(pins)
        elif pins:
            self.unknown.add(cell_type)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("'"):
            first, second = second, first
        self.parent[first] = second

    def flatten(self, modules, module, prefix, binding):
        def global_net(bit):
            if bit.startswith("'"):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(module.expand(left)[::-1], module.expand(right)[::-1]):
                self.join(global_net(target), global_net(source))
        for cell_type, name, connections in module.instances:
            pins = {pin: [global_net(bit) for bit in module.expand(expression)]
                    for pin, expression in connections.items()}
            if cell_type in modules:
                child = modules[cell_type]
                inner = {}
                for pin, nets in pins.items():
                    for bit, net in zip(child.bits((pin, None))[::-1], nets[::-1]):
                        inner[bit] = net
                self.flatten(modules, child, prefix + name + ".", inner)
            else:
                self.add_cell(prefix + name, cell_type, pins)

    def connect(self):
        self.top_inputs = {self.find(net) for net in self.top_inputs}
        self.driver = {}
        self.index = {}
        for index, (name, cell, pins) in enumerate(zip(self.cell_names, self.cell_types, self.cell_pins)):
            self.index[name] = index
            for pin, nets in pins.items():
                pins[pin] = nets = [self.find(net) for net in nets]
                if pin in cell.outputs and len(nets) == 1:
                    if cell.direction[pin] == "output" or nets[0] not in self.driver:
                        self.driver[nets[0]] = (index, pin)
                elif pin in cell.outputs:
                    for net in nets:
                        self.driver.setdefault(net, (index, pin))

    def floating(self, net):
        return [] if net in self.top_inputs or net.startswith("'") else [net]

    def input_nets(self, index, pins):
        connected = self.cell_pins[index]
        return [net for pin in pins for net in connected.get(pin, [])]


def read_verilog(path, top, design):
    modules = NetlistReader(open(path).read()).read()
    if top not in modules:
        raise ValueError(f"netlist: no module {top}")
    module = modules[top]
    for port in module.ports:
        if module.directions.get(port) == "input":
            design.top_inputs.update(module.bits((port, None)))
    design.flatten(modules, module, "", {})


def read_def(path, design):
    """Cells and nets of a placed or routed DEF; pad nets can stand among the special nets."""
    section = None
    statement = []
    pins = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        words, statement = [word.replace("\\", "") for word in statement], []
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            pins[words[1]] = (words[2], {})
        elif section == "PINS" and "DIRECTION" in words:
            if words[words.index("DIRECTION") + 1] == "INPUT":
                design.top_inputs.add(words[1])
        elif section in ("NETS", "SPECIALNETS"):
            net = words[1]
            for at, word in enumerate(words):
                if word != "(" or at + 3 >= len(words) or words[at + 3] != ")":
                    continue
                instance, pin = words[at + 1], words[at + 2]
                if instance == "PIN":
                    design.join(pin, net)
                elif instance in pins:
                    base = re.sub(r"\[\d+\]$", "", pin)
                    pins[instance][1].setdefault(base, []).append(net)
    for name, (cell_type, connected) in pins.items():
        if PHYSICAL_CELLS.match(cell_type):
            continue
        cell = design.types.get(cell_type)
        if cell is not None:
            connected = {pin: nets for pin, nets in connected.items() if pin in cell.direction}
        design.add_cell(name, cell_type, connected)


def read_design(path, top, types):
    design = Design(types)
    if path.endswith(".def"):
        read_def(path, design)
    else:
        read_verilog(path, top, design)
    if design.unknown:
        raise ValueError("netlist: cell types missing from the Liberty files: "
                         + ", ".join(sorted(design.unknown)))
    design.connect()
    return design


# Fan-in cones
class Cone:
    def __init__(self, register):
        self.register = register
        self.data = set()
        self.clock = set()
        self.gates = set()
        self.sources = set()
        self.undriven = set()

    def cells(self):
        return self.data | self.clock | self.gates


def trace(design, register):
    cone = Cone(register)
    cell = design.cell_types[register]
    data_pins = [pin for pin in cell.inputs if pin not in cell.clock_pins]
    data_nets = design.input_nets(register, data_pins)
    clock_nets = design.input_nets(register, sorted(cell.clock_pins))

    # Clock path up to the copy's clock gate
    seen = set()
    while clock_nets:
        net = clock_nets.pop()
        driver = design.driver.get(net)
        if driver is None:
            cone.undriven.update(design.floating(net))
            continue
        if driver[0] in seen:
            continue
        index, pin = driver
        seen.add(index)
        kind = design.cell_types[index]
        if kind.clock_gate:
            cone.gates.add(index)
            data_nets.extend(design.input_nets(index, sorted(kind.enable_pins)))
        elif kind.sequential or kind.tie:
            cone.sources.add(index)
        else:
            cone.clock.add(index)
            clock_nets.extend(design.input_nets(index, kind.support[pin]))

    # Data side, the gate's enable included
    seen = set()
    while data_nets:
        net = data_nets.pop()
        driver = design.driver.get(net)
        if driver is None:
            cone.undriven.update(design.floating(net))
            continue
        if driver[0] in seen:
            continue
        index, pin = driver
        seen.add(index)
        kind = design.cell_types[index]
        if kind.sequential or kind.tie:
            cone.sources.add(index)
        elif kind.clock_gate:
            cone.data.add(index)
            data_nets.extend(design.input_nets(index, kind.inputs))
        else:
            cone.data.add(index)
            data_nets.extend(design.input_nets(index, kind.support[pin]))
    cone.clock -= cone.data
    return cone


def chain_source(design, index):
    """First cell or port above a buffer and inverter chain, or None if the chain meets logic."""
    while True:
        kind = design.cell_types[index]
        if kind.sequential or kind.tie:
            return index
        pins = [pin for pin in kind.outputs if pin in kind.follower]
        if not pins or len(kind.outputs) != 1:
            return None
        nets = design.input_nets(index, [kind.follower[pins[0]]])
        if len(nets) != 1:
            return None
        driver = design.driver.get(nets[0])
        if driver is None:
            return "port" if nets[0] in design.top_inputs or nets[0].startswith("'") else None
        index = driver[0]


class GroupReach:
    """Whether the whole fan-in of a cell holds a register of the group."""

    def __init__(self, design, registers):
        self.design = design
        self.registers = registers
        self.memo = {}

    def __call__(self, start):
        if start in self.memo:
            return self.memo[start]
        design = self.design
        frames = [[start, self.inputs(start), False]]
        active = {start}
        while frames:
            frame = frames[-1]
            index, pending, found = frame
            while pending and not found:
                other = pending.pop()
                kind = design.cell_types[other]
                if kind.sequential:
                    found = other in self.registers
                elif other in self.memo:
                    found = self.memo[other]
                elif other not in active:
                    frame[2] = found
                    frames.append([other, self.inputs(other), False])
                    active.add(other)
                    break
            else:
                frames.pop()
                active.discard(index)
                self.memo[index] = found
                if frames:
                    frames[-1][2] = frames[-1][2] or found
                continue
            frame[2] = found
        return self.memo[start]

    def inputs(self, index):
        design = self.design
        nets = design.input_nets(index, design.cell_types[index].inputs)
        return [design.driver[net][0] for net in nets if net in design.driver]


# Registers by group
# Release 2.1 named its copy registers in the generate blocks and had no CONTROL bit 4, so
# its netlists are expected to hold 79 bits unless told otherwise.
def find_registers(design, bits=None):
    found = []
    older = False
    for name, _, instance, patterns in GROUPS:
        compiled = [re.compile("^" + pattern + REGISTER_SUFFIX) for pattern in patterns]
        copies = {}
        for index, cell_name in enumerate(design.cell_names):
            if not design.cell_types[index].sequential:
                continue
            plain = cell_name.replace("\\", "")
            for number, pattern in enumerate(compiled):
                match = pattern.match(plain)
                if match:
                    bit, copy = int(match.group(2)), int(match.group(1))
                    copies.setdefault(bit, {}).setdefault(copy, []).append(index)
                    older = older or number == 1
                    break
        found.append((name, instance, copies))

    if bits is None:
        bits = 79 if older else 80
    widths = BIT_COUNTS[bits]
    return [(name, widths.get(name, count), re.compile("^" + instance), copies)
            for (name, instance, copies), (_, count, _, _) in zip(found, GROUPS)], bits


def complete(copies, bit_count):
    if sorted(copies) != list(range(bit_count)):
        return False
    return all(sorted(bits) == [0, 1, 2] and all(len(cells) == 1 for cells in bits.values())
               for bits in copies.values())


def classify(design, cones, cell, reach):
    if all(cell in cone.clock for cone in cones if cell in cone.cells()):
        return "clock"
    if chain_source(design, cell) is not None:
        return "buffer"
    if not reach(cell):
        return "source"
    return None


def owners_of(design, instance, copies, copy_cells, copy_registers, reach):
    """Copy that owns each cell: by instance, by a copy register driving a buffer chain, or by cone."""
    owners = {copies[bit][copy][0]: (copy, "register") for bit in copies for copy in range(3)}
    for index, name in enumerate(design.cell_names):
        match = instance.match(name.replace("\\", ""))
        if match and index not in owners:
            owners[index] = (int(match.group(1)), "instance")
    holders = {}
    for copy, cells in enumerate(copy_cells):
        for cell in cells:
            holders.setdefault(cell, set()).add(copy)
    for cell, holding in holders.items():
        if cell in owners:
            continue
        # The chain may start at a register of another group in the same copy instance, as the
        # three configuration groups share one. Cells of one cone that read only shared sources
        # are mostly branches of the reset and scan enable trees, so they are marked apart.
        source = chain_source(design, cell)
        if source in copy_registers:
            owners[cell] = (copy_registers[source], "buffer")
        elif len(holding) == 1:
            owners[cell] = (holding.pop(), "cone" if reach(cell) else "source")
    return owners


def check_group(design, bit_count, instance, copies, copy_registers, entry, failures):
    name = entry["name"]
    registers = {copies[bit][copy][0] for bit in copies for copy in range(3)}
    reach = GroupReach(design, registers)
    copy_cells = [set(), set(), set()]
    classes = {"clock": set(), "buffer": set(), "source": set()}
    violations = set()

    for bit in range(bit_count):
        cones = [trace(design, copies[bit][copy][0]) for copy in range(3)]
        holders = {}
        for copy, cone in enumerate(cones):
            copy_cells[copy] |= cone.cells()
            for cell in cone.cells():
                holders[cell] = holders.get(cell, 0) + 1
        undriven = sorted(set().union(*(cone.undriven for cone in cones)))
        if undriven:
            failures.append(f"FAIL  {name} bit {bit}: {len(undriven)} nets in the cones have no driver, "
                            f"such as {', '.join(undriven[:3])}")
        bad = []
        for cell, count in holders.items():
            if count < 2:
                continue
            kind = classify(design, cones, cell, reach)
            if kind is None:
                violations.add(cell)
                bad.append(design.cell_names[cell])
            else:
                classes[kind].add(cell)
        if bad:
            bad.sort(key=lambda cell: ("." not in cell, cell))
            failures.append(f"FAIL  {name} bit {bit}: {len(bad)} shared cells outside the allowed classes, "
                            f"such as {', '.join(bad[:3])}")
        entry["bits"].append({"bit": bit, "copies": [{
            "register": design.cell_names[cone.register],
            "cells": sorted(design.cell_names[cell] for cell in cone.data | cone.gates),
            "clock_path": sorted(design.cell_names[cell] for cell in cone.clock),
        } for cone in cones]})

    owners = owners_of(design, instance, copies, copy_cells, copy_registers, reach)
    for cell, (copy, reason) in owners.items():
        entry["owners"][str(copy)][design.cell_names[cell]] = {
            "type": design.cell_types[cell].name, "reason": reason}
    counts = {kind: len(cells) for kind, cells in classes.items()}
    return [len(cells) for cells in copy_cells], counts, len(violations)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=None)
    parser.add_argument("--cones", help="write the cones and cell owners as JSON")
    parser.add_argument("--top", default="ijroc")
    parser.add_argument("--bits", type=int, choices=sorted(BIT_COUNTS),
                        help="triplicated bits expected: 80 from release 2.3 on, 79 before it "
                             "(default 79 where the copy registers carry release 2.1's names)")
    arguments = parser.parse_args()
    started = time.time()

    try:
        types = read_liberty(arguments.liberty or default_liberty())
        design = read_design(arguments.netlist, arguments.top, types)
        groups, bits = find_registers(design, arguments.bits)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print("INDEPENDENCE FAIL")
        return 1
    print(f"{arguments.netlist}: {len(design.cell_names)} cells")
    register_count = sum(len(cells) for _, _, _, copies in groups
                         for bits_found in copies.values() for cells in bits_found.values())
    print(f"copy registers: {register_count} found, 3 x {bits} expected")

    # Groups
    failures = []
    rows = []
    report = {"netlist": os.path.abspath(arguments.netlist), "bits": bits, "groups": []}
    registers_by_instance = {}
    for _, _, instance, copies in groups:
        registers = registers_by_instance.setdefault(instance.pattern, {})
        for bits in copies.values():
            for copy, cells in bits.items():
                registers.update((cell, copy) for cell in cells)
    for group_index, (name, bit_count, instance, copies) in enumerate(groups):
        entry = {"index": group_index, "name": name, "bits": [], "owners": {"0": {}, "1": {}, "2": {}}}
        report["groups"].append(entry)
        if not complete(copies, bit_count):
            register_count = sum(len(cells) for bits in copies.values() for cells in bits.values())
            failures.append(f"FAIL  {name}: {register_count} registers found, "
                            f"expected exactly 3 copies of {bit_count} bits")
            rows.append((group_index, name, bit_count, None))
            continue
        rows.append((group_index, name, bit_count,
                     check_group(design, bit_count, instance, copies, registers_by_instance[instance.pattern],
                                 entry, failures)))

    # Summary
    print()
    print(f"{'':<19} {'cone cells of each copy':<23}  shared cells by class")
    print(f"{'group':<14} {'bits':>4} {'copy 0':>7} {'copy 1':>7} {'copy 2':>7}  "
          f"{'(1) clock':>10} {'(2) buffer':>11} {'(3) source':>11} {'violations':>11}")
    for group_index, name, bit_count, figures in rows:
        label = f"{group_index} {name}"
        if figures is None:
            print(f"{label:<14} {bit_count:>4}  registers not found")
            continue
        sizes, classes, violations = figures
        print(f"{label:<14} {bit_count:>4} {sizes[0]:>7} {sizes[1]:>7} {sizes[2]:>7}  "
              f"{classes['clock']:>10} {classes['buffer']:>11} {classes['source']:>11} {violations:>11}")
    print()
    for line in failures:
        print(line)

    if arguments.cones:
        with open(arguments.cones, "w") as stream:
            json.dump(report, stream, indent=1)
    print(f"{time.time() - started:.1f} s")
    print("INDEPENDENCE FAIL" if failures else "INDEPENDENCE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
