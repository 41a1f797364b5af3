#!/usr/bin/env python3
"""Fault points in the triplicated state of ijroc, and the bench's include file for them."""

import argparse
import json
import os
import re
import sys

GROUPS = ["CONTROL", "TIMEOUT", "ECC_INJECT", "framer", "BIST"]
WIDTHS = [5, 16, 16, 14, 29]
RESETS = [0x000F, 0x1000, 0x0000, 0x0000, 0x00000000]
# CONTROL bit 4 came with release 2.3, so earlier designs hold bits 0 to 3 only
OPTIONAL_BITS = {(0, 4)}

# Case, group, bit, forced copy, upset copy (-1 for a forced write, run or send edge)
CASES = [
    ("control_write", 0, 1, 0, -1),
    ("control_upset", 0, 1, 1, 2),
    ("timeout_write", 1, 3, 1, -1),
    ("timeout_upset", 1, 3, 2, 0),
    ("ecc_inject_write", 2, 6, 2, -1),
    ("ecc_inject_upset", 2, 6, 0, 1),
    ("framer_send", 3, 10, 0, -1),
    ("framer_upset", 3, 10, 1, 2),
    ("bist_run", 4, 10, 1, -1),
    ("bist_upset", 4, 10, 2, 0),
    ("control4_write", 0, 4, 1, -1),
    ("control4_upset", 0, 4, 2, 0),
]

# Copy registers by release: 2.2 has a module per copy, 2.1 a register per generate block
REGISTERS = {
    "2.2": [
        r"u_core\.u_config_registers\.g_copy\[(\d)\]\.u_copy\.control",
        r"u_core\.u_config_registers\.g_copy\[(\d)\]\.u_copy\.timeout",
        r"u_core\.u_config_registers\.g_copy\[(\d)\]\.u_copy\.ecc_inject",
        r"u_core\.u_output_framer\.g_sequence\[(\d)\]\.u_copy\.sequencer?",
        r"u_core\.u_bist_controller\.g_copy\[(\d)\]\.u_copy\.state",
    ],
    "2.1": [
        r"u_core\.u_config_registers\.g_copy\[(\d)\]\.control_copy",
        r"u_core\.u_config_registers\.g_copy\[(\d)\]\.timeout_copy",
        r"u_core\.u_config_registers\.g_copy\[(\d)\]\.ecc_inject_copy",
        r"u_core\.u_output_framer\.g_sequence\[(\d)\]\.sequence_copy",
        r"u_core\.u_bist_controller\.g_copy\[(\d)\]\.state",
    ],
}
REGISTER_SUFFIX = r"(?:_reg)?\[(\d+)\](?:_reg)?(?:\$\S*)?$"

# Copy registers and gated clocks in the RTL
RTL_REGISTERS = {
    "2.2": [
        "u_core.u_config_registers.g_copy[{copy}].u_copy.control",
        "u_core.u_config_registers.g_copy[{copy}].u_copy.timeout",
        "u_core.u_config_registers.g_copy[{copy}].u_copy.ecc_inject",
        "u_core.u_output_framer.g_sequence[{copy}].u_copy.sequencer",
        "u_core.u_bist_controller.g_copy[{copy}].u_copy.state",
    ],
    "2.1": [
        "u_core.u_config_registers.g_copy[{copy}].control_copy",
        "u_core.u_config_registers.g_copy[{copy}].timeout_copy",
        "u_core.u_config_registers.g_copy[{copy}].ecc_inject_copy",
        "u_core.u_output_framer.g_sequence[{copy}].sequence_copy",
        "u_core.u_bist_controller.g_copy[{copy}].state",
    ],
}

RTL_CLOCKS = {
    "2.2": [
        "u_core.u_config_registers.g_copy[{copy}].u_copy.copy_clk",
        "u_core.u_config_registers.g_copy[{copy}].u_copy.copy_clk",
        "u_core.u_config_registers.g_copy[{copy}].u_copy.copy_clk",
        "u_core.u_output_framer.g_sequence[{copy}].u_copy.clk",
        "u_core.u_bist_controller.g_copy[{copy}].u_copy.state_clk",
    ],
    "2.1": [
        "u_core.u_config_registers.g_copy[{copy}].copy_clk",
        "u_core.u_config_registers.g_copy[{copy}].copy_clk",
        "u_core.u_config_registers.g_copy[{copy}].copy_clk",
        "u_core.u_output_framer.clk",
        "u_core.u_bist_controller.g_copy[{copy}].state_clk",
    ],
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]().,;{}:=]")
LIBERTY = re.compile(r"^\s*(cell|pin|direction|ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]\s*\"?([^)\";]*)")
SCOPES = ("own", "shared", "register", "none")
BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_")


# Liberty
def default_liberty():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib")
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    return [
        os.path.join(platform, "sg13g2_stdcell_slow_1p08V_125C.lib"),
        os.path.join(platform, "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
        os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"),
        os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
    ]


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = LIBERTY.match(line)
                if not match:
                    continue
                kind, value = match.group(1), match.group(2).strip()
                if kind == "cell":
                    cell = cells.setdefault(value, {"pins": {}, "sequential": False})
                    pin = None
                elif cell is None:
                    continue
                elif kind == "pin":
                    pin = value
                elif kind == "direction" and pin is not None:
                    cell["pins"][pin] = value
                elif kind != "direction":
                    cell["sequential"] = True
    return cells


# Bond pads and the pad ring's corner and filler cells carry no logic and have no Liberty view
PHYSICAL = re.compile(r"^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+)$")


# Netlist
# A bit of a declared bus is kept as "name [index]", so that it differs from an escaped name
# that holds brackets.
def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.drivers = {}
        self.buses = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self._read(TOKEN.findall(text))
        unknown = sorted({cell["type"] for cell in self.cells.values()} - set(library)
                         - {cell["type"] for cell in self.cells.values() if PHYSICAL.match(cell["type"])})
        if unknown:
            raise ValueError("cell types missing from the Liberty files: " + ", ".join(unknown))

    def _read(self, tokens):
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position = self._declaration(tokens, position + 1)
            elif word == "assign":
                raise ValueError("assign statements are not handled")
            elif word in ("module", "endmodule"):
                while position < len(tokens) and tokens[position] not in (";", "endmodule"):
                    position += 1
                position += 1
            elif position + 2 < len(tokens) and tokens[position + 2] == "(":
                position = self._instance(tokens, position)
            else:
                position += 1

    def _declaration(self, tokens, position):
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        while tokens[position] != ";":
            if tokens[position] != "," and width is not None:
                self.buses[plain(tokens[position])] = width
            position += 1
        return position + 1

    def _connection(self, tokens, position):
        nets = []
        depth = 0
        while True:
            word = tokens[position]
            if word in ("(", "{"):
                depth += 1
            elif word in (")", "}"):
                depth -= 1
                if depth < 0:
                    return nets, position
            elif word == "[":
                nets[-1] = "%s [%s]" % (nets[-1], tokens[position + 1])
                position += 2
            elif word != ",":
                nets.append(word if "'" in word else plain(word))
            position += 1

    def _bits(self, nets):
        bits = []
        for net in nets:
            width = self.buses.get(net)
            if width is None:
                bits.append(net)
            else:
                step = -1 if width[0] >= width[1] else 1
                bits.extend("%s [%d]" % (net, index) for index in range(width[0], width[1] + step, step))
        return bits

    def _instance(self, tokens, position):
        kind = tokens[position]
        name = plain(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                nets, position = self._connection(tokens, position + 3)
                pins[pin] = self._bits(nets)
            position += 1
        self.cells[name] = {"type": kind, "pins": pins}
        directions = self.library.get(kind, {"pins": {}})["pins"]
        for pin, nets in pins.items():
            if directions.get(pin) == "output":
                for net in nets:
                    self.drivers[net] = (name, pin)
        return position + 2

    def resets_high(self, name):
        """Whether a flip-flop comes out of reset at 1: its set pin takes the reset."""
        net = self.cells[name]["pins"].get("SET_B", [None])[0]
        if net is None or net.startswith("1'"):
            return False
        driver = self.drivers.get(net)
        return driver is None or "tiehi" not in self.cells[driver[0]]["type"]

    def sequential(self, name):
        return self.library[self.cells[name]["type"]]["sequential"]

    def inputs(self, name):
        directions = self.library[self.cells[name]["type"]]["pins"]
        for pin, nets in self.cells[name]["pins"].items():
            if directions.get(pin, "input") != "output":
                for net in nets:
                    yield net

    def cone(self, net):
        """Combinational cells behind a net by depth, and the registers where the trace stops."""
        depth = {}
        registers = set()
        frontier = [net]
        level = 0
        while frontier:
            following = []
            for current in frontier:
                driver = self.drivers.get(current)
                if driver is None:
                    continue
                cell = driver[0]
                if self.sequential(cell):
                    registers.add(cell)
                elif cell not in depth:
                    depth[cell] = level
                    following.extend(self.inputs(cell))
            frontier = following
            level += 1
        return depth, registers

    def output_net(self, cell, towards):
        """Output net of a cell on its way to the cone of a net."""
        for pin, nets in self.cells[cell]["pins"].items():
            if self.library[self.cells[cell]["type"]]["pins"].get(pin) == "output":
                for net in nets:
                    if towards is None or net in towards:
                        return net
        return None


def widths_of(found):
    """Bits of each group, where a bit that came later is either in every copy or in none."""
    widths = []
    for group, width in enumerate(WIDTHS):
        while width > 0 and (group, width - 1) in OPTIONAL_BITS \
                and not any((group, width - 1, copy) in found for copy in range(3)):
            width -= 1
        for bit in range(width):
            for copy in range(3):
                if (group, bit, copy) not in found:
                    raise ValueError("no register for %s bit %d copy %d" % (GROUPS[group], bit, copy))
        widths.append(width)
    extra = sorted(key for key in found if key[1] >= widths[key[0]])
    if extra:
        raise ValueError("%d registers beyond the groups' bits, such as %s bit %d copy %d"
                         % (len(extra), GROUPS[extra[0][0]], extra[0][1], extra[0][2]))
    return widths


def find_registers(netlist):
    for release, patterns in REGISTERS.items():
        found = {}
        for group, pattern in enumerate(patterns):
            compiled = re.compile("^" + pattern + REGISTER_SUFFIX)
            for name in netlist.cells:
                match = compiled.match(name)
                if match and netlist.sequential(name):
                    found[(group, int(match.group(2)), int(match.group(1)))] = name
        if found:
            return release, found, widths_of(found)
    raise ValueError("no copy register of any release found")


def cone_registers(netlist, cones):
    """Copy registers as the independence check found them."""
    found = {}
    for entry in cones["groups"]:
        for record in entry["bits"]:
            for copy, cone in enumerate(record["copies"]):
                name = cone["register"]
                if name not in netlist.cells or not netlist.sequential(name):
                    raise ValueError("register %s of the cones file is no flip-flop of the netlist" % name)
                found[(entry["index"], record["bit"], copy)] = name
    return found, widths_of(found)


def chain_register(netlist, cell):
    """Register or port at the head of a buffer and inverter chain, or None."""
    while True:
        if not BUFFERS.match(netlist.cells[cell]["type"]):
            return None
        nets = list(netlist.inputs(cell))
        if len(nets) != 1:
            return None
        driver = netlist.drivers.get(nets[0])
        if driver is None:
            return nets[0]
        if netlist.sequential(driver[0]):
            return driver[0]
        cell = driver[0]


# Selection
def owned_cells(cones, group, bit):
    """Cells of each copy's cone of a bit, from the independence check's JSON."""
    for entry in cones["groups"]:
        if entry["index"] == group:
            for record in entry["bits"]:
                if record["bit"] == bit:
                    return [set(copy["cells"]) for copy in record["copies"]]
    raise ValueError("the cones file has no %s bit %d" % (GROUPS[group], bit))


def select(netlist, registers, cases, shared, cones, depth):
    group_registers = {}
    for (group, bit, copy), name in registers.items():
        group_registers.setdefault(group, set()).add(name)
    points = []
    for case, group, bit, copy, upset in cases:
        names = [registers[(group, bit, index)] for index in range(3)]
        data_nets = [netlist.cells[name]["pins"]["D"][0] for name in names]
        traced = [netlist.cone(net) for net in data_nets]
        if cones is not None:
            members = owned_cells(cones, group, bit)
        else:
            members = [set(cells) for cells, _ in traced]
        if shared:
            common = members[0] & members[1] & members[2]
            candidates = []
            for cell in common:
                if cell not in traced[copy][0]:
                    continue
                if chain_register(netlist, cell) is not None:
                    continue
                output = netlist.output_net(cell, None)
                _, sources = netlist.cone(output)
                if not (sources & group_registers[group]):
                    continue
                candidates.append((traced[copy][0][cell], cell))
            if not candidates:
                points.append((case, group, bit, copy, upset, None, None, "none",
                               "no shared cell outside the allowed classes"))
                continue
            level, cell = min(candidates)
            towards = {data_nets[copy]} if level == 0 else None
            net = netlist.output_net(cell, towards)
            points.append((case, group, bit, copy, upset, cell, net, "shared", "depth %d from D" % level))
        elif depth > 0:
            own = [(level, cell) for cell, level in traced[copy][0].items()
                   if 0 < level <= depth and cell in members[copy]
                   and not any(cell in members[index] for index in range(3) if index != copy)]
            if not own:
                points.append((case, group, bit, copy, upset, None, None, "none",
                               "no cell of copy %d alone within depth %d of D" % (copy, depth)))
                continue
            deepest = max(level for level, _ in own)
            cell = min(name for level, name in own if level == deepest)
            points.append((case, group, bit, copy, upset, cell, netlist.output_net(cell, None), "own",
                           "depth %d from D" % deepest))
        else:
            driver = netlist.drivers.get(data_nets[copy])
            if driver is None or netlist.sequential(driver[0]):
                points.append((case, group, bit, copy, upset, None, None, "none",
                               "D of %s has no combinational driver" % names[copy]))
                continue
            cell = driver[0]
            others = [index for index in range(3) if index != copy and cell in members[index]]
            if others or cell not in members[copy]:
                points.append((case, group, bit, copy, upset, None, None, "none",
                               "%s drives D of copy %d and lies in the cone of copy %s"
                               % (cell, copy, ", ".join(str(index) for index in others))))
                continue
            points.append((case, group, bit, copy, upset, cell, data_nets[copy], "own", "drives D"))
    return points


def select_rtl(registers, cases):
    points = []
    for case, group, bit, copy, upset in cases:
        points.append((case, group, bit, copy, upset, registers[(group, bit, copy)], None, "register",
                       "flipped after the edge"))
    return points


def write_points(path, points, source):
    with open(path, "w") as stream:
        stream.write("# Fault points of %s\n" % source)
        stream.write("# case group bit copy upset scope cell net note\n")
        for case, group, bit, copy, upset, cell, net, scope, note in points:
            stream.write("%s %s %d %d %d %s %s %s %s\n" % (case, GROUPS[group], bit, copy, upset, scope,
                                                          cell or "-", net or "-", note))


def read_points(path):
    points = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 8 or fields[1] not in GROUPS or fields[5] not in SCOPES:
                raise ValueError("%s: cannot read the line: %s" % (path, line.strip()))
            cell = None if fields[6] == "-" else fields[6]
            net = None if fields[7] == "-" else fields[7]
            points.append((fields[0], GROUPS.index(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]),
                           cell, net, fields[5], " ".join(fields[8:])))
    return points


# Include file
def reference(instance, name):
    """Hierarchical reference to a flat netlist name, escaped where it needs it."""
    base, _, index = name.partition(" [")
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", base):
        text = "%s.%s" % (instance, base)
    else:
        text = "%s.\\%s " % (instance, base)
    return text + ("[" + index if index else "")


def rtl_reference(instance, name):
    return "%s.%s" % (instance, name)


def observed(point):
    return point[3]


def write_include(path, points, registers, widths, inverted, netlist_mode, release, source):
    lines = ["// Fault points and copy registers of %s, written by fault_points.py" % source]
    if netlist_mode:
        lines.append("`define FAULT_BEFORE_EDGE")
    lines.append("")
    lines.append("initial begin")
    for group, width in enumerate(widths):
        lines.append("    group_width[%d] = %d;" % (group, width))
    for index, (case, group, bit, copy, upset, cell, net, scope, note) in enumerate(points):
        lines.append("    point_case[%d] = \"%s\";" % (index, case))
        lines.append("    point_group[%d] = %d;" % (index, group))
        lines.append("    point_bit[%d] = %d;" % (index, bit))
        lines.append("    point_copy[%d] = %d;" % (index, copy))
        lines.append("    point_upset[%d] = %d;" % (index, upset))
        lines.append("    point_cell[%d] = \"%s\";" % (index, cell or ""))
        lines.append("    point_note[%d] = \"%s: %s\";" % (index, scope, note))
    lines.append("    point_count = %d;" % len(points))
    lines.append("end")
    lines.append("")

    def register(instance, group, bit, copy, pin="Q"):
        name = registers[(group, bit, copy)]
        if netlist_mode:
            return "%s.%s" % (reference(instance, name), pin)
        return rtl_reference(instance, name)

    # A register whose reset value differs from its flip-flop's holds the complement.
    def value(instance, group, bit, copy):
        text = register(instance, group, bit, copy)
        if netlist_mode and inverted[(group, bit, copy)]:
            return "~" + text
        return text

    for instance, array in (("dut", "dut_copy"), ("golden", "golden_copy")):
        for group, width in enumerate(widths):
            for copy in range(3):
                bits = [value(instance, group, bit, copy) for bit in reversed(range(width))]
                padding = ["%d'd0" % (29 - width)] if width < 29 else []
                lines.append("assign %s[%d][%d] = {%s};" % (array, group, copy, ", ".join(padding + bits)))
    lines.append("")

    def cases(task_head, body, tail="endtask"):
        lines.append(task_head)
        lines.append("    case (index)")
        for index, point in enumerate(points):
            text = body(index, point)
            if text:
                lines.append("        %d: %s" % (index, text))
        lines.append("        default: ;")
        lines.append("    endcase")
        lines.append(tail)
        lines.append("")

    usable = lambda point: point[5] is not None

    if netlist_mode:
        cases("task point_force(input int index, input logic value);",
              lambda index, point: "if (value) force %s = 1'b1; else force %s = 1'b0;"
              % (reference("dut", point[6]), reference("dut", point[6])) if usable(point) else None)
        cases("task point_release(input int index);",
              lambda index, point: "release %s;" % reference("dut", point[6]) if usable(point) else None)
        cases("function automatic logic point_value(input int index);",
              lambda index, point: "return %s;" % reference("dut", point[6]) if usable(point) else None,
              "    return 1'bx;\nendfunction")
        cases("function automatic logic point_golden_load(input int index);",
              lambda index, point: "return %s !== %s;" % (
                  register("golden", point[1], point[2], observed(point), "D"),
                  register("golden", point[1], point[2], observed(point), "Q")),
              "    return 1'b0;\nendfunction")

    def flip(index, point):
        if point[4] < 0:
            return None
        if netlist_mode:
            target = register("dut", point[1], point[2], point[4], "IQ")
        else:
            target = register("dut", point[1], point[2], point[4])
        return "%s = ~%s;" % (target, target)

    cases("task point_flip(input int index);", flip)

    if not netlist_mode:
        cases("task point_deposit(input int index, input logic value);",
              lambda index, point: "%s = value;" % register("dut", point[1], point[2], observed(point)))

    for instance in ("dut", "golden"):
        def clock(index, point):
            if netlist_mode:
                return "return %s;" % register(instance, point[1], point[2], observed(point), "CLK")
            return "return %s;" % rtl_reference(instance, RTL_CLOCKS[release][point[1]].format(copy=observed(point)))

        cases("function automatic logic point_clock_%s(input int index);" % instance, clock,
              "    return 1'bx;\nendfunction")

    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def rtl_widths(folder, release):
    """Group widths of the RTL: CONTROL's as the configuration copy declares it."""
    widths = list(WIDTHS)
    widths[0] = 4
    if release == "2.2":
        text = open(os.path.join(folder, "config_copy.v")).read()
        match = re.search(r"output\s+reg\s+\[(\d+):0\]\s+control\b", text)
        if not match:
            raise ValueError("config_copy.v declares no control register")
        widths[0] = int(match.group(1)) + 1
    if widths[0] not in (4, 5):
        raise ValueError("CONTROL has %d bits in the RTL, the bench knows 4 or 5" % widths[0])
    return widths


def rtl_registers(release, widths):
    registers = {}
    for group, pattern in enumerate(RTL_REGISTERS[release]):
        for copy in range(3):
            for bit in range(widths[group]):
                registers[(group, bit, copy)] = "%s[%d]" % (pattern.format(copy=copy), bit)
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist")
    design.add_argument("--rtl", help="folder of the RTL")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--cones", help="cones JSON of the independence check")
    parser.add_argument("--shared", action="store_true", help="force a cell that all three copies share")
    parser.add_argument("--depth", type=int, default=0,
                        help="force a cell of the copy's own cone this many cells before D")
    parser.add_argument("--points", help="take the points from this file instead")
    parser.add_argument("--write-points", required=True)
    parser.add_argument("--write-include", required=True)
    arguments = parser.parse_args()

    try:
        cones = None
        if arguments.cones:
            with open(arguments.cones) as stream:
                cones = json.load(stream)
        if arguments.netlist:
            source = os.path.abspath(arguments.netlist)
            netlist = Netlist(arguments.netlist, read_liberty(arguments.liberty or default_liberty()))
            if cones is not None:
                release = None
                origin = "from the cones file"
                registers, widths = cone_registers(netlist, cones)
            else:
                release, registers, widths = find_registers(netlist)
                origin = "named as in release " + release
        else:
            source = os.path.abspath(arguments.rtl)
            release = "2.2" if os.path.exists(os.path.join(arguments.rtl, "config_copy.v")) else "2.1"
            widths = rtl_widths(arguments.rtl, release)
            registers = rtl_registers(release, widths)
            origin = "named as in release " + release
        cases = [case for case in CASES if case[2] < widths[case[1]]]
        if arguments.points:
            points = read_points(arguments.points)
        elif arguments.netlist:
            points = select(netlist, registers, cases, arguments.shared, cones, arguments.depth)
        elif arguments.shared:
            raise ValueError("the RTL has no shared cells to force")
        else:
            points = select_rtl(registers, cases)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL  fault points: %s" % error)
        return 1

    write_points(arguments.write_points, points, source)
    inverted = {}
    if arguments.netlist:
        for (group, bit, copy), name in registers.items():
            inverted[(group, bit, copy)] = netlist.resets_high(name) != bool(RESETS[group] >> bit & 1)
    write_include(arguments.write_include, points, registers, widths, inverted, bool(arguments.netlist),
                  release, source)
    print("copy registers %s, %d bits, %d points, %d registers hold the complement"
          % (origin, sum(widths), len(points), sum(inverted.values())))
    for case, group, bit, copy, upset, cell, net, scope, note in points:
        print("point %-17s %s[%d] copy %d, %s cell %s (%s)" % (case, GROUPS[group], bit, copy, scope,
                                                             cell or "none", note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
