#!/usr/bin/env python3
"""Functional patch between two flat netlists of the same top, as Tcl for the routed database."""

import argparse
import hashlib
import random
import re
import sys

# Cells whose outputs end a cone
BOUNDARY = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|sg13g2_IOPad|RM_IHPSG13|bondpad)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "pad", "A_DOUT", "B_DOUT"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.ports = set()
        self.buses = 0
        self.read(path)

    def read(self, path):
        current = None
        with open(path) as text:
            for line in text:
                line = line.rstrip()
                if current is None:
                    match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
                    if match:
                        self.ports.add(match.group(3))
                        continue
                    if re.match(r"^\s*assign\s", line):
                        sys.exit(f"FAIL unsupported assign in {path}: {line.strip()}")
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "wire", "input", "output"):
                        current = (match.group(1), plain(match.group(2)), {})
                    continue
                if line.strip() == ");":
                    master, name, pins = current
                    self.cells[name] = (master, pins)
                    current = None
                    continue
                match = CONNECTION.match(line)
                if not match:
                    sys.exit(f"FAIL unparsed line in {path}: {line.strip()}")
                net = match.group(2).strip()
                if net.startswith("{"):
                    # Only macros take buses, and their inputs are left to the
                    # equivalence check.
                    if not BOUNDARY.match(current[0]):
                        sys.exit(f"FAIL bus connection on {current[1]} in {path}")
                    self.buses += 1
                    continue
                current[2][match.group(1)] = plain(net) if net else None
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is not None and self.is_output(master, pin):
                    self.driver[net] = (name, pin)

    @staticmethod
    def is_output(master, pin):
        if master.startswith("RM_IHPSG13"):
            return pin.startswith("A_DOUT") or pin.startswith("B_DOUT")
        if master.startswith("sg13g2_IOPad"):
            return pin == "p2c"
        if master.startswith("sg13g2_tie"):
            return pin in ("L_HI", "L_LO")
        return pin in OUTPUT_PINS

    def boundary(self, name):
        return BOUNDARY.match(self.cells[name][0]) is not None

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(master, pin)}


class Layout:
    """Cells and pin connections of a routed DEF, without its wiring."""

    def __init__(self, path):
        self.masters = {}
        self.net_of = {}
        self.pins = {}
        section = None
        net = None
        with open(path) as text:
            for line in text:
                if line.startswith("COMPONENTS"):
                    section = "components"
                    continue
                if line.startswith("NETS"):
                    section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "components":
                    match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                    if match:
                        self.masters[match.group(1).replace("\\", "")] = match.group(2)
                elif section == "nets":
                    match = re.match(r"^\s*-\s+(\S+)(.*)$", line)
                    if match:
                        net = match.group(1).replace("\\", "")
                        self.pins[net] = []
                        rest = match.group(2)
                    elif net is not None:
                        rest = line
                    else:
                        continue
                    head = rest.split("+")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        instance = instance.replace("\\", "")
                        self.pins[net].append((instance, pin))
                        self.net_of[(instance, pin)] = net
                    if "+" in rest or ";" in rest:
                        net = None

    def fanout(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            return None
        return len(self.pins[net]) - 1


def signatures(netlist):
    """A hash of each net's fan-in cone down to boundary cells and ports."""
    memo = {}

    def net_signature(net):
        if net is None:
            return "open"
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            source = netlist.driver.get(top)
            if source is None:
                memo[top] = "port:" + top if top in netlist.ports else "undriven:" + top
                stack.pop()
                continue
            name, pin = source
            if netlist.boundary(name):
                memo[top] = f"leaf:{name}/{pin}"
                stack.pop()
                continue
            pending = [n for n in netlist.inputs(name).values() if n is not None and n not in memo]
            if pending:
                stack.extend(pending)
                continue
            # Buffers and drive strengths are left out, since synthesis sizes the whole
            # netlist again after any change.
            master = re.sub(r"_\d+$", "", netlist.cells[name][0])
            if master == "sg13g2_buf":
                memo[top] = memo[netlist.inputs(name)["A"]]
                stack.pop()
                continue
            parts = [master, pin] + [f"{p}={memo[n] if n else 'open'}" for p, n in sorted(netlist.inputs(name).items())]
            memo[top] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return memo[net]

    return net_signature


def cell_functions(liberty):
    """Output functions of the combinational cells, as Python expressions over pin names."""
    functions = {}
    cell = None
    pin = None
    with open(liberty) as text:
        for line in text:
            match = re.match(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'^\s*function\s*:\s*"(.*)"', line)
            if match and cell:
                expression = match.group(1)
                if re.search(r"\bI?QN?\b", expression):
                    continue
                expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
                functions.setdefault(cell, {})[pin] = expression
    return functions


class Evaluator:
    """Bit-parallel simulation of a net's cone with random values at its boundary."""

    def __init__(self, netlist, functions, leaf_values, width):
        self.netlist = netlist
        self.functions = functions
        self.leaf_values = leaf_values
        self.mask = (1 << width) - 1
        self.values = {}

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = random.getrandbits(self.mask.bit_length())
        return self.leaf_values[key]

    def net(self, net):
        if net is None:
            return 0
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(top)
            if source is None:
                self.values[top] = self.leaf("port:" + top)
                stack.pop()
                continue
            name, pin = source
            master = self.netlist.cells[name][0]
            if self.netlist.boundary(name):
                self.values[top] = self.leaf(f"{name}/{pin}")
                stack.pop()
                continue
            if master.startswith("sg13g2_tiehi"):
                self.values[top] = self.mask
                stack.pop()
                continue
            if master.startswith("sg13g2_tielo"):
                self.values[top] = 0
                stack.pop()
                continue
            inputs = self.netlist.inputs(name)
            pending = [n for n in inputs.values() if n is not None and n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                sys.exit(f"FAIL no function for {master}/{pin}")
            scope = {p: self.values[n] if n is not None else 0 for p, n in inputs.items()}
            self.values[top] = eval(expression, {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="routed DEF that the patch goes into")
    parser.add_argument("--tcl", required=True, help="patch to write")
    parser.add_argument("--prefix", default="eco_function")
    parser.add_argument("--registers", required=True,
                        help="pattern of the registers whose next state the change may alter")
    parser.add_argument("--liberty", required=True, help="standard cells, for their functions")
    parser.add_argument("--vectors", type=int, default=65536)
    parser.add_argument("--no-reuse", dest="reuse", action="store_false",
                        help="copy the new cones whole")
    parser.add_argument("--max-registers", type=int, default=64)
    parser.add_argument("--max-fanout", type=int, default=8)
    arguments = parser.parse_args()

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    old_signature = signatures(old)
    new_signature = signatures(new)

    old_boundary = {n for n in old.cells if old.boundary(n)}
    new_boundary = {n for n in new.cells if new.boundary(n)}
    added = sorted(new_boundary - old_boundary)
    removed = sorted(old_boundary - new_boundary)
    if added or removed:
        for name in added:
            print(f"FAIL register or macro {name} only in the new netlist")
        for name in removed:
            print(f"FAIL register or macro {name} only in the old netlist")
        sys.exit(1)

    # Registers whose inputs changed, pin by pin
    changed = []
    selected = re.compile(arguments.registers)
    for name in sorted(new_boundary):
        if not selected.fullmatch(name):
            continue
        if new.cells[name][0] != old.cells[name][0]:
            print(f"FAIL {name} is {old.cells[name][0]} in the old netlist and {new.cells[name][0]} in the new one")
            sys.exit(1)
        for pin, net in sorted(new.inputs(name).items()):
            if new_signature(net) != old_signature(old.inputs(name).get(pin)):
                changed.append((name, pin, net))
    print(f"macro bus inputs left to the equivalence check {new.buses}")

    # Inputs whose new cone differs only in structure keep their old cone. Random values at
    # the boundary decide it; a difference missed here would fail the equivalence check.
    random.seed(1)
    functions = cell_functions(arguments.liberty)
    leaves = {}
    old_values = Evaluator(old, functions, leaves, arguments.vectors)
    new_values = Evaluator(new, functions, leaves, arguments.vectors)
    structural = len(changed)
    changed = [(name, pin, net) for name, pin, net in changed
               if new_values.net(net) != old_values.net(old.inputs(name).get(pin))]
    print(f"register inputs with another cone {structural}, with another function {len(changed)}")
    for name, pin, net in changed:
        print(f"  {name}/{pin}")
    if len(changed) > arguments.max_registers:
        print(f"FAIL {len(changed)} changed inputs, more than {arguments.max_registers}")
        sys.exit(1)

    # Nets of the old netlist by value. A net of a new cone that the old netlist already
    # has is taken from there, with its driver, and its cone is not copied.
    reuse = {}
    for net, (name, pin) in old.driver.items():
        if old.boundary(name) or old.cells[name][0].startswith("sg13g2_tie"):
            continue
        reuse.setdefault(old_values.net(net), (name, pin))

    # Gates of the new cones
    # An old net is taken only while its loads stay within the fanout limit, since the
    # new cone's loads come on top. Otherwise its driver is copied as well.
    layout = Layout(arguments.layout)
    size = re.compile(r"_\d+$")
    for value, (name, pin) in list(reuse.items()):
        master = layout.masters.get(name)
        if master is None or size.sub("", master) != size.sub("", old.cells[name][0]) \
                or layout.fanout(name, pin) is None:
            del reuse[value]
    print(f"old nets that the layout still has {len(reuse)}")

    def cones(blocked):
        gates = []
        seen = set()
        taken = {}
        stack = [net for _, _, net in changed]
        while stack:
            net = stack.pop()
            source = new.driver.get(net)
            if source is None or new.boundary(source[0]) or source[0] in seen:
                continue
            match = reuse.get(new_values.net(net))
            if match is not None and arguments.reuse and net not in blocked:
                taken[net] = match
                continue
            seen.add(source[0])
            gates.append(source[0])
            stack.extend(n for n in new.inputs(source[0]).values() if n is not None)
        return sorted(gates), taken

    blocked = set()
    while True:
        gates, taken = cones(blocked)
        added = {}
        loads = [net for gate in gates for net in new.inputs(gate).values()]
        loads += [net for _, _, net in changed]
        for net in loads:
            if net in taken:
                added[taken[net]] = added.get(taken[net], 0) + 1
        over = set()
        for net, (name, pin) in taken.items():
            if layout.fanout(name, pin) + added[(name, pin)] > arguments.max_fanout:
                over.add(net)
        if over <= blocked:
            break
        blocked |= over
    print(f"old nets left untaken for their fanout {len(blocked)}")

    # Nets of the cones: inside ones are new, the others join a boundary pin or a port
    names = {}
    for index, gate in enumerate(gates):
        names[gate] = f"{arguments.prefix}_{index}"
    inside = {}
    for gate in gates:
        for pin, net in new.cells[gate][1].items():
            if net is not None and Netlist.is_output(new.cells[gate][0], pin):
                inside[net] = f"{arguments.prefix}_net_{len(inside)}"
    print(f"nets of the old netlist taken into the new cones {len(set(taken.values()))}")

    def endpoint(net):
        if net in taken:
            return ("pin", f"{taken[net][0]}/{taken[net][1]}")
        if net in inside:
            return ("new", inside[net])
        source = new.driver.get(net)
        if source is not None:
            return ("pin", f"{source[0]}/{source[1]}")
        if net in new.ports:
            return ("port", net)
        sys.exit(f"FAIL net {net} of a cone has no driver")

    lines = [f"# generated by eco/netlist_patch.py from {arguments.old} and {arguments.new}",
             f"set patch_gates {len(gates)}",
             f"set patch_inputs {len(changed)}"]
    for net, name in sorted(inside.items(), key=lambda item: item[1]):
        lines.append(f"patch_net {{{name}}}")
    for gate in gates:
        master, pins = new.cells[gate]
        lines.append(f"patch_gate {{{names[gate]}}} {master} {{{gate}}}")
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            kind, target = endpoint(net)
            lines.append(f"patch_connect {{{names[gate]}}} {pin} {kind} {{{target}}}")
    for name, pin, net in changed:
        kind, target = endpoint(net)
        lines.append(f"patch_register {{{name}}} {pin} {kind} {{{target}}}")
    with open(arguments.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"gates {len(gates)} nets {len(inside)} written to {arguments.tcl}")


if __name__ == "__main__":
    main()
