#!/usr/bin/env python3
"""Reset-domain crossings of the core RTL in functional mode, on the netlist that Yosys elaborates."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

TOP = "ijroc_core"
TIED_LOW = ("test_mode",)

# Pin roles
CLOCK = "clock"
ASYNC = "async"
DATA = "data"
EXEMPT = "exempt"
OUTPUT = "output"
MUX_0 = "mux 0"
MUX_1 = "mux 1"
SELECT = "select"
GATE_ENABLE = "gate enable"
GATED_CLOCK = "gated clock"

# Wrappers kept as cells
# A synchronizer is a register chain whose first stage may sample any domain, and rst_n
# clears every stage. The SRAM wrappers are memories without reset, with every input but
# the clock taken as data. The bypass and clock muxes pass the input that their select picks.
WRAPPERS = {
    "synchronizer": {"clk": CLOCK, "rst_n": ASYNC, "d": EXEMPT, "q": OUTPUT},
    "clock_gate": {"clk": CLOCK, "enable": GATE_ENABLE, "test_enable": GATE_ENABLE, "gated_clk": GATED_CLOCK},
    "clock_mux": {"clk_0": MUX_0, "clk_1": MUX_1, "select": SELECT, "clk_out": OUTPUT},
    "reset_bypass": {"synchronized_rst_n": MUX_0, "pad_rst_n": MUX_1, "test_mode": SELECT, "rst_n": OUTPUT},
    "sram_512x64": None,
    "sram_256x32": None,
}
MUXES = ("clock_mux", "reset_bypass")
SRAM_CLOCK = "clk"
SRAM_OUTPUT = "read_data"

# Gates and flops after techmap
COMBINATIONAL = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
    "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_MUX4_",
    "$_MUX8_", "$_MUX16_",
}
FLOP = re.compile(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR|SR)_[NP01]+_")
FLOP_PINS = {
    "DFF": {"C": CLOCK, "R": ASYNC},
    "DFFE": {"C": CLOCK, "R": ASYNC, "E": DATA},
    "SDFF": {"C": CLOCK, "R": DATA},
    "SDFFE": {"C": CLOCK, "R": DATA, "E": DATA},
    "SDFFCE": {"C": CLOCK, "R": DATA, "E": DATA},
    "DFFSR": {"C": CLOCK, "S": ASYNC, "R": ASYNC},
    "DFFSRE": {"C": CLOCK, "S": ASYNC, "R": ASYNC, "E": DATA},
    "ALDFF": {"C": CLOCK, "L": ASYNC, "AD": ASYNC},
    "ALDFFE": {"C": CLOCK, "L": ASYNC, "AD": ASYNC, "E": DATA},
    "DLATCH": {"E": CLOCK, "R": ASYNC},
    "DLATCHSR": {"E": CLOCK, "S": ASYNC, "R": ASYNC},
    "SR": {"S": ASYNC, "R": ASYNC},
}
WORD_FLOPS = " ".join(f"t:${kind}" for kind in (
    "dff", "dffe", "adff", "adffe", "aldff", "aldffe", "dffsr", "dffsre", "sdff", "sdffe", "sdffce",
    "dlatch", "adlatch", "dlatchsr", "sr", "ff"))


class CheckError(Exception):
    pass


def signal_bits(bits):
    return [bit for bit in bits if isinstance(bit, int)]


# Elaboration
def module_files(rtl):
    if not os.path.isdir(rtl):
        raise CheckError(f"no RTL folder {rtl}")
    files = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v"))
    if not files:
        raise CheckError(f"no Verilog files in {rtl}")
    defined = {}
    for path in files:
        for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M):
            defined[name] = path
    for name in (TOP,) + tuple(WRAPPERS):
        if name not in defined:
            raise CheckError(f"no module {name} in {rtl}")
    return files, defined


# The wrappers are read as their port lists alone, so that the kit cells inside them stay
# out of the elaboration.
def write_shells(defined, build):
    shells = []
    for name in WRAPPERS:
        text = open(defined[name]).read()
        start = re.search(rf"^\s*module\s+{name}\b", text, re.M).start()
        end = text.index(");", start) + 2
        path = os.path.join(build, f"shell_{name}.v")
        with open(path, "w") as shell:
            shell.write(text[start:end] + "\nendmodule\n")
        shells.append(path)
    return shells


def elaborate(rtl, build, threads):
    files, defined = module_files(rtl)
    wrapper_files = {defined[name] for name in WRAPPERS}
    sources = [path for path in files if path not in wrapper_files] + write_shells(defined, build)
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in WRAPPERS)
    netlist = os.path.join(build, "netlist.json")
    registers = os.path.join(build, "registers.txt")
    ties = "\n".join(f"select -assert-count 1 {TOP}/i:{port}\ndelete -port {TOP}/{port}\n"
                     f"connect -set {port} 1'b0" for port in TIED_LOW)
    script = f"""read_slang -j {threads} --top {TOP} --ignore-initial --ignore-assertions {blackboxes} {" ".join(sources)}
tee -q -o {registers} select -list {WORD_FLOPS}
{ties}
opt_expr
opt_clean
opt_dff -nodffe -nosdff
opt_expr
opt_clean
memory_map
techmap
opt_expr
opt_clean
write_json {netlist}
"""
    script_path = os.path.join(build, "elaborate.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    log = os.path.join(build, "yosys.log")
    for path in (netlist, log):
        if os.path.exists(path):
            os.remove(path)
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script_path],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        errors = [line.strip() for line in open(log) if "ERROR" in line or "error:" in line] if os.path.exists(log) else []
        raise CheckError(f"Yosys exit {result.returncode}: {errors[0] if errors else 'no netlist'} (log {log})")

    # Flops are named $driver$VARIABLE before they are split into bits.
    names = set()
    for line in open(registers):
        match = re.match(rf"{TOP}/\$driver\$(.*)$", line.strip())
        if match:
            names.add(match.group(1))
            names.add(re.sub(r"\[\d+\]$", "", match.group(1)))
    return json.load(open(netlist)), names


# Netlist model
# A register is one flop bit, or one synchronizer or SRAM wrapper cell. A flop is named
# after the register variable that its output bit belongs to.
class Register:
    def __init__(self, key, kind):
        self.key = key
        self.kind = kind
        self.name = key
        self.index = None
        self.stages = 1
        self.outputs = []
        self.clocks = []
        self.asyncs = []
        self.data = []
        self.exempt = []


class Netlist:
    def __init__(self, design, register_names):
        if TOP not in design["modules"]:
            raise CheckError(f"no module {TOP} in the netlist")
        module = design["modules"][TOP]
        self.wrapper_of = {}
        for name in design["modules"]:
            base = name.split("\\")[1] if name.startswith("$paramod") else name
            if name != TOP and base not in WRAPPERS:
                raise CheckError(f"module {name} is left in the netlist and has no model")
            self.wrapper_of[name] = base

        self.aliases = defaultdict(list)
        self.width = {}
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            count = len(net["bits"])
            self.width[name] = count
            for position, bit in enumerate(net["bits"]):
                index = offset + (count - 1 - position if net.get("upto") else position)
                self.aliases[bit].append((net["hide_name"], name, index))

        self.inputs = {}
        self.driver = {}
        for name, port in module["ports"].items():
            if port["direction"] != "input":
                continue
            for bit in signal_bits(port["bits"]):
                self.inputs[bit] = name
                self.driver[bit] = ("input", name)

        self.cells = module["cells"]
        self.sinks = defaultdict(list)
        self.registers = {}
        self.output_of = {}
        unmodelled = defaultdict(list)
        for name, cell in self.cells.items():
            roles = self.roles(name, cell)
            if roles is None:
                unmodelled[cell["type"]].append(name)
                continue
            cell["roles"] = roles
            for pin, bits in cell["connections"].items():
                for bit in signal_bits(bits):
                    if roles[pin] in (OUTPUT, GATED_CLOCK):
                        if bit in self.driver:
                            raise CheckError(f"{self.bit_name(bit)} has two drivers")
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks[bit].append((name, pin))
            self.add_register(name, cell, register_names)
        if unmodelled:
            listed = ", ".join(f"{kind} ({len(cells)}, such as {cells[0]})" for kind, cells in sorted(unmodelled.items()))
            raise CheckError(f"cell types without a model: {listed}")

    def kind(self, cell):
        return self.wrapper_of.get(cell["type"], cell["type"])

    def roles(self, name, cell):
        kind = self.kind(cell)
        pins = set(cell["connections"])
        if kind in COMBINATIONAL:
            roles = {pin: (OUTPUT if pin == "Y" else DATA) for pin in pins}
        elif FLOP.fullmatch(kind):
            roles = dict(FLOP_PINS[FLOP.fullmatch(kind).group(1)], D=DATA, Q=OUTPUT)
        elif kind in WRAPPERS and WRAPPERS[kind] is None:
            directions = cell.get("port_directions", {})
            outputs = [pin for pin in pins if directions.get(pin) != "input"]
            if outputs != [SRAM_OUTPUT] or SRAM_CLOCK not in pins:
                raise CheckError(f"{name}: {kind} has outputs {' '.join(sorted(outputs))}, the model has {SRAM_OUTPUT}")
            roles = {pin: (OUTPUT if pin == SRAM_OUTPUT else CLOCK if pin == SRAM_CLOCK else DATA) for pin in pins}
        elif kind in WRAPPERS:
            roles = WRAPPERS[kind]
        else:
            return None
        if not pins <= set(roles):
            raise CheckError(f"{name}: {kind} pin {' '.join(sorted(pins - set(roles)))} has no model")
        return roles

    def add_register(self, name, cell, register_names):
        kind = self.kind(cell)
        if FLOP.fullmatch(kind):
            register = Register(name, "flop")
        elif kind == "synchronizer":
            register = Register(name, "synchronizer")
            register.stages = int(cell["parameters"].get("STAGES", "10"), 2)
        elif kind in WRAPPERS and WRAPPERS[kind] is None:
            register = Register(name, "memory")
        else:
            return
        lists = {OUTPUT: register.outputs, CLOCK: register.clocks, ASYNC: register.asyncs,
                 DATA: register.data, EXEMPT: register.exempt}
        for pin, bits in cell["connections"].items():
            lists[cell["roles"][pin]].extend(signal_bits(bits))
        for bit in register.outputs:
            self.output_of[bit] = register
        if register.kind == "flop" and register.outputs:
            register.name, register.index = self.register_name(register.outputs[0], register_names)
        self.registers[name] = register

    def register_name(self, bit, register_names):
        candidates = self.aliases.get(bit)
        if not candidates:
            return f"bit {bit}", None
        hidden, name, index = min(candidates, key=lambda alias: (alias[0], alias[1] not in register_names,
                                                                 -alias[1].count("."), len(alias[1]), alias[1]))
        return name, index

    def bit_name(self, bit):
        candidates = sorted(self.aliases.get(bit, []))
        return f"{candidates[0][1]}[{candidates[0][2]}]" if candidates else f"bit {bit}"

    # A mux with a constant select passes only the selected input.
    def mux_passes(self, cell, pin):
        roles = cell["roles"]
        select = next(bits[0] for name, bits in cell["connections"].items() if roles[name] == SELECT)
        if roles[pin] == SELECT:
            return isinstance(select, int)
        if roles[pin] not in (MUX_0, MUX_1):
            return False
        if select in ("0", "1"):
            return roles[pin] == (MUX_1 if select == "1" else MUX_0)
        return True

    def output_bits(self, cell):
        return [bit for pin, bits in cell["connections"].items()
                if cell["roles"][pin] in (OUTPUT, GATED_CLOCK) for bit in signal_bits(bits)]

    # Bits one step back through combinational logic, or None at a register, input or constant
    def fanin(self, bit):
        source = self.driver.get(bit)
        if source is None or source[0] == "input" or bit in self.output_of:
            return None
        cell = self.cells[source[0]]
        kind = self.kind(cell)
        pins = cell["connections"]
        if kind in COMBINATIONAL or kind == "clock_gate":
            return [b for pin, bits in pins.items() if cell["roles"][pin] not in (OUTPUT, GATED_CLOCK) for b in signal_bits(bits)]
        if kind in MUXES:
            return [b for pin, bits in pins.items() if self.mux_passes(cell, pin) for b in signal_bits(bits)]
        return None

    # Registers and inputs that drive the given bits through combinational logic
    def cone(self, bits):
        leaves = set()
        seen = set()
        stack = signal_bits(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                leaves.add(("input", self.inputs[bit]))
            elif bit in self.output_of:
                leaves.add(("register", self.output_of[bit].key))
            else:
                stack.extend(self.fanin(bit) or [])
        return leaves


# Asynchronous assertion sets
# An input asserts a register through the combinational reset tree, and through the
# clear-to-output arc of every register that it clears on the way, so the stages of a
# reset synchronizer pass their reset on. A register that samples a reset on its data
# input passes nothing.
def assertion_sets(netlist):
    leaves = {key: netlist.cone(register.asyncs) for key, register in netlist.registers.items() if register.asyncs}
    sets = {key: set() for key in netlist.registers}
    changed = True
    while changed:
        changed = False
        for key, found in leaves.items():
            merged = set()
            for kind, name in found:
                merged |= {name} if kind == "input" else sets[name]
            if merged != sets[key]:
                sets[key] = merged
                changed = True
    return sets


# Registers behind each clock gate, through muxes and further gates
def gated_registers(netlist):
    behind = {}
    for name, cell in netlist.cells.items():
        if netlist.kind(cell) != "clock_gate":
            continue
        targets = set()
        seen = set()
        stack = signal_bits(cell["connections"]["gated_clk"])
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for sink, pin in netlist.sinks.get(bit, []):
                sink_cell = netlist.cells[sink]
                kind = netlist.kind(sink_cell)
                role = sink_cell["roles"][pin]
                if sink in netlist.registers and role == CLOCK:
                    targets.add(sink)
                elif kind in COMBINATIONAL or (kind in MUXES and netlist.mux_passes(sink_cell, pin)) \
                        or (kind == "clock_gate" and role == CLOCK):
                    stack.extend(netlist.output_bits(sink_cell))
        behind[name] = targets
    return behind


# Forward reach of one reset
# Every bit driven through combinational logic from the reset's input or from a register
# that it asserts. A register is reached where such a bit enters its data, enable or
# synchronous reset, or the enable of a clock gate in front of it.
def reach(netlist, sources, behind):
    seen = set()
    stack = list(sources)
    hits = defaultdict(set)
    synchronized = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for sink, pin in netlist.sinks.get(bit, []):
            cell = netlist.cells[sink]
            kind = netlist.kind(cell)
            role = cell["roles"][pin]
            if kind in COMBINATIONAL or (kind in MUXES and netlist.mux_passes(cell, pin)):
                stack.extend(netlist.output_bits(cell))
            elif kind == "clock_gate" and role == GATE_ENABLE:
                for target in behind[sink]:
                    hits[target].add((sink, bit))
            elif sink in netlist.registers and role == DATA:
                hits[sink].add((None, bit))
            elif sink in netlist.registers and role == EXEMPT:
                synchronized.add(sink)
    return hits, synchronized


def bit_ranges(indices):
    indices = sorted(set(indices))
    ranges = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
        if index is not None:
            start = previous = index
    return ",".join(reversed(ranges))


# Names of registers, with the bits of a bus grouped
def labels(netlist, keys):
    by_name = defaultdict(set)
    for key in keys:
        register = netlist.registers[key]
        by_name[register.name].add(register.index)
    result = []
    for name, indices in sorted(by_name.items()):
        if None in indices or len(indices) == netlist.width.get(name, 1):
            result.append(name)
        else:
            result.append(f"{name}[{bit_ranges(indices)}]")
    return result


def flop_count(netlist, keys):
    return sum(len(netlist.registers[key].outputs) * netlist.registers[key].stages for key in keys)


# Allowed crossings
# Each entry is a reset, a target pattern in which * stands for any text, and the reason.
def read_allowed(path):
    if not os.path.isfile(path):
        raise CheckError(f"no allowed list {path}")
    entries = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 2)
        if len(words) < 3:
            raise CheckError(f"{path}:{number}: an entry needs a reset, a target pattern and a reason")
        pattern = re.compile("".join(".*" if char == "*" else re.escape(char) for char in words[1]) + r"$")
        entries.append({"reset": words[0], "pattern": words[1], "match": pattern, "reason": words[2],
                        "line": number, "used": 0})
    return entries


# Crossings of every reset
def judge(netlist, sets, behind):
    judged = {key for key, register in netlist.registers.items() if register.asyncs}
    resets = sorted({name for found in sets.values() for name in found})
    results = []
    for reset in resets:
        asserted = [key for key, found in sets.items() if reset in found]
        sources = [bit for key in asserted for bit in netlist.registers[key].outputs]
        sources += [bit for bit, name in netlist.inputs.items() if name == reset]
        hits, synchronized = reach(netlist, sources, behind)

        # Targets by register name
        crossings = defaultdict(lambda: {"keys": set(), "gates": set(), "bits": set()})
        for key, entries in hits.items():
            if key in judged and reset not in sets[key]:
                crossing = crossings[netlist.registers[key].name]
                crossing["keys"].add(key)
                crossing["gates"] |= {gate for gate, _ in entries if gate}
                crossing["bits"] |= {bit for _, bit in entries}
        for crossing in crossings.values():
            leaves = netlist.cone(crossing["bits"])
            crossing["sources"] = sorted(
                labels(netlist, [name for kind, name in leaves if kind == "register" and reset in sets[name]])
                + [f"input {name}" for kind, name in leaves if kind == "input" and name == reset])
            crossing["label"] = labels(netlist, crossing["keys"])[0]

        results.append({
            "reset": reset,
            "asserted": flop_count(netlist, asserted),
            "crossings": crossings,
            "plain": [key for key in hits if key not in judged and netlist.registers[key].kind != "memory"],
            "memories": [key for key in hits if netlist.registers[key].kind == "memory"],
            "synchronized": synchronized,
        })
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"))
    parser.add_argument("--allowed", required=True, help="allowed crossings with their reasons")
    parser.add_argument("--build", required=True, help="folder for the netlist and the report")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    rtl = os.path.abspath(arguments.rtl)
    os.makedirs(arguments.build, exist_ok=True)
    report_path = os.path.join(arguments.build, "report.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    try:
        allowed = read_allowed(arguments.allowed)
        design, register_names = elaborate(rtl, arguments.build, arguments.threads)
        netlist = Netlist(design, register_names)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        print("0 passed, 1 failed")
        return 1

    sets = assertion_sets(netlist)
    results = judge(netlist, sets, gated_registers(netlist))
    for result in results:
        for name, crossing in result["crossings"].items():
            matches = [entry for entry in allowed if entry["reset"] == result["reset"] and entry["match"].match(name)]
            crossing["allowed"] = matches[0] if matches else None
            for entry in matches:
                entry["used"] += 1
    stale = [entry for entry in allowed if not entry["used"]]

    # Report
    registers = netlist.registers.values()
    plain = [register.key for register in registers if not register.asyncs and register.kind != "memory"]
    lines = [
        f"Reset-domain crossings of {TOP} in functional mode",
        f"RTL {rtl}, allowed list {os.path.abspath(arguments.allowed)}",
        "",
        f"{' and '.join(TIED_LOW)} is tied to 0 and constants are propagated. Scan shift and test mode are",
        "out of scope. A register without asynchronous clear or set is not judged, and such registers",
        "are only counted where a reset reaches them.",
        "",
        f"Netlist: {sum(1 for r in registers if r.kind == 'flop')} flops, "
        f"{sum(1 for r in registers if r.kind == 'synchronizer')} synchronizers, "
        f"{sum(1 for c in netlist.cells.values() if netlist.kind(c) == 'clock_gate')} clock gates, "
        f"{sum(1 for r in registers if r.kind == 'memory')} memories. "
        f"Not judged: {flop_count(netlist, plain)} flops without asynchronous clear or set, and every memory.",
        "",
        f"{'reset':<12} {'flops asserted':>15} {'crossings':>10} {'allowed':>8} "
        f"{'first stages':>13} {'non-reset flops':>16} {'memories':>9}",
    ]
    for result in results:
        crossings = result["crossings"].values()
        lines.append(f"{result['reset']:<12} {result['asserted']:>15} {len(crossings):>10} "
                     f"{sum(1 for c in crossings if c['allowed']):>8} {len(result['synchronized']):>13} "
                     f"{flop_count(netlist, result['plain']):>16} {len(result['memories']):>9}")
    lines += ["", "Flops asserted counts synchronizer stages. First stages are the synchronizers whose d the",
              "reset's registers reach, which the check exempts. The last two columns are reached and not judged."]

    failures = [(result["reset"], crossing) for result in results for crossing in result["crossings"].values()
                if not crossing["allowed"]]
    lines += ["", f"Crossings not allowed: {len(failures)}"]
    for reset, crossing in sorted(failures, key=lambda item: (item[0], item[1]["label"])):
        gates = f" (enable of {', '.join(sorted(crossing['gates']))})" if crossing["gates"] else ""
        lines.append(f"  {reset}  {crossing['label']}{gates}")
        lines.append(f"      from {', '.join(crossing['sources'])}")
    lines += ["", "Allowed crossings"]
    for entry in allowed:
        if not entry["used"]:
            continue
        lines.append(f"  line {entry['line']}, {entry['reset']} {entry['pattern']}: {entry['reason']}")
        for result in results:
            for _, crossing in sorted(result["crossings"].items()):
                if crossing["allowed"] is entry:
                    lines.append(f"      {crossing['label']}, from {', '.join(crossing['sources'])}")
    lines += ["", f"Allowed entries that match nothing: {len(stale)}"]
    lines += [f"  line {entry['line']}: {entry['reset']} {entry['pattern']}" for entry in stale]
    lines += ["", "Non-reset registers reached, not judged"]
    for result in results:
        names = labels(netlist, result["plain"]) + labels(netlist, result["memories"])
        lines.append(f"  {result['reset']}: {len(names)} registers ({flop_count(netlist, result['plain'])} flops, "
                     f"{len(result['memories'])} memories)")
    lines += ["", f"Run time {time.time() - started:.1f} s"]
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")

    # Summary
    passed = 0
    failed = 0
    for result in results:
        own = sorted((crossing for reset, crossing in failures if reset == result["reset"]), key=lambda c: c["label"])
        if not own:
            passed += 1
            print(f"ok    {result['reset']}: {result['asserted']} flops asserted, no crossing outside the allowed list")
            continue
        failed += 1
        for crossing in own:
            gates = f" through {', '.join(sorted(crossing['gates']))}" if crossing["gates"] else ""
            more = f" and {len(crossing['sources']) - 4} more" if len(crossing["sources"]) > 4 else ""
            print(f"FAIL  {result['reset']} -> {crossing['label']}{gates}, from {', '.join(crossing['sources'][:4])}{more}")
    for result in results:
        for _, crossing in sorted(result["crossings"].items()):
            if crossing["allowed"]:
                print(f"note: {result['reset']} -> {crossing['label']} allowed by line {crossing['allowed']['line']}")
    for entry in stale:
        failed += 1
        print(f"FAIL  allowed entry on line {entry['line']} ({entry['reset']} {entry['pattern']}) matches nothing")
    print(f"note: report in {report_path}, {time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
