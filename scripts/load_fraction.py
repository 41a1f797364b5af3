#!/usr/bin/env python3
"""How often register groups load and clock gates open in the workload's power window."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_table import LIBERTY, read_instances, read_liberty  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_SCOPE = "ijroc_tb.dut"
TOP_MODULE = "ijroc"
CLOCKS = ["core_clk=u_core.core_clk", "link_clk=u_core.link_clk", "spi_sclk=u_core.spi_sclk",
          "test_clk=u_core.test_clk"]
GATE_SCOPE = re.compile(r"u_\w+_gate$")
DUMP_MODULE = """`timescale 1ns / 1ps

// Records every signal from +dump_from_ns and ends the run at +dump_to_ns
module power_window_dump;

    real from_ns;
    real to_ns;
    string file;

    initial begin
        if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
            if (!$value$plusargs("dump_file=%s", file)) begin
                file = "window.vcd";
            end
            #(from_ns);
            $dumpfile(file);
            $dumpvars(0, ijroc_tb.dut);
            #(to_ns - from_ns);
            $dumpflush;
            $finish;
        end
    end

endmodule

bind ijroc_tb power_window_dump u_power_window_dump ();
"""


# Simulation

def record(arguments):
    build = os.path.abspath(arguments.build)
    rtl = os.path.abspath(arguments.rtl)
    bench = os.path.abspath(arguments.bench)
    os.makedirs(build, exist_ok=True)
    with open(os.path.join(bench, "design.json")) as design_file:
        design = json.load(design_file)
    plusargs = design["bench"]["plusargs"][0].split()
    period = design["clocks"][0]["period_ns"]
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

    # File list as the bench runs it, with the dump module bound into the bench top
    dump = os.path.join(build, "power_window_dump.sv")
    with open(dump, "w") as dump_file:
        dump_file.write(DUMP_MODULE)
    files = ["+define+FUNCTIONAL",
             f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
             f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             f"{kit}/sg13g2_io/verilog/sg13g2_io.v",
             f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
             f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
    files += sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v"))
    files += [os.path.join(bench, "model", "ijroc_model_pkg.sv"), os.path.join(bench, "tb", "ijroc_tb_pkg.sv"),
              "+incdir+" + os.path.join(bench, "tb"), os.path.join(bench, "tb", "ijroc_tb.sv"), dump]
    file_list = os.path.join(build, "bench.f")
    with open(file_list, "w") as list_file:
        list_file.write("\n".join(files) + "\n")

    binary = os.path.join(build, "obj", "bench")
    if not (arguments.reuse and os.path.exists(binary)):
        command = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-ASSIGNIN", "--top-module", "ijroc_tb", "-f", file_list, "-Mdir", os.path.join(build, "obj"),
                   "-j", "4", "--build-jobs", "4", "-o", "bench"]
        with open(os.path.join(build, "build.log"), "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                print(f"FAIL  build, see {build}/build.log")
                return 1

    # Workload run, for its verdict and its window
    run = [binary, *plusargs, f"+seed={arguments.seed}", f"+period_ns={period}"]
    log_path = os.path.join(build, "workload.log")
    with open(log_path, "w") as log:
        subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, cwd=build)
    with open(log_path) as log:
        lines = [line.strip() for line in log]
    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = fields[2]
    verdicts = [line for line in lines if line and not line.startswith("- ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        print(f"FAIL  workload, see {log_path}")
        return 1
    if "burst_start_ns" not in figures or "burst_end_ns" not in figures:
        print("FAIL  the workload printed no burst_start_ns and burst_end_ns")
        return 1

    # Same run again, recorded over the window
    vcd = os.path.abspath(arguments.vcd)
    for stale in (vcd, vcd + ".window"):
        if os.path.exists(stale):
            os.remove(stale)
    dump_log = os.path.join(build, "dump.log")
    with open(dump_log, "w") as log:
        subprocess.run(run + [f"+dump_from_ns={figures['burst_start_ns']}", f"+dump_to_ns={figures['burst_end_ns']}",
                              f"+dump_file={vcd}"], stdout=log, stderr=subprocess.STDOUT, cwd=build)
    with open(dump_log) as log:
        failed = "BENCH FAIL" in log.read()
    if failed or not os.path.exists(vcd) or os.path.getsize(vcd) == 0:
        print(f"FAIL  no VCD of a passing run at {vcd}, see {dump_log}")
        return 1
    with open(vcd + ".window", "w") as window:
        window.write(f"burst_start_ns {figures['burst_start_ns']}\nburst_end_ns {figures['burst_end_ns']}\n")
    print(f"pass  workload {' '.join(plusargs)}, window {figures['burst_start_ns']} to {figures['burst_end_ns']} ns, "
          f"{vcd}")
    return 0


# Value change dump

class Dump:
    """Signals of one scope of a VCD, each as its change times (ps) and values."""

    def __init__(self, path, scope):
        self.rising_cache = {}
        self.names = {}
        self.widths = {}
        self.low_bits = {}
        self.times = collections.defaultdict(list)
        self.values = collections.defaultdict(list)
        prefix = scope + "."
        stack = []
        wanted = set()
        time = 0
        scale = None
        units = {"ps": 1, "ns": 1000, "us": 1000000}
        with open(path) as vcd:
            for line in vcd:
                if line.startswith("$enddefinitions"):
                    break
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "$timescale":
                    match = re.match(r"(\d+)\s*(ps|ns|us)", " ".join(fields[1:]))
                    scale = int(match.group(1)) * units[match.group(2)] if match else None
                elif fields[0] == "$scope":
                    stack.append(fields[2])
                elif fields[0] == "$upscope":
                    stack.pop()
                elif fields[0] == "$var":
                    name = ".".join(stack + [fields[4]])
                    if not name.startswith(prefix):
                        continue
                    name = name[len(prefix):]
                    code = fields[3]
                    self.names[name] = code
                    self.widths[code] = int(fields[2])
                    bits = re.match(r"\[(\d+):(\d+)\]", fields[5]) if len(fields) > 5 else None
                    self.low_bits[code] = min(int(bits.group(1)), int(bits.group(2))) if bits else 0
                    wanted.add(code)
            for line in vcd:
                first = line[0]
                if first == "#":
                    time = int(line[1:])
                elif first in "01xzXZ" and len(line) > 1:
                    code = line[1:].strip()
                    if code in wanted:
                        self.times[code].append(time)
                        self.values[code].append(int(first) if first in "01" else None)
                elif first in "bB":
                    bits, code = line[1:].split()
                    if code in wanted:
                        self.times[code].append(time)
                        self.values[code].append(int(bits, 2) if bits.isdigit() else None)
                elif first in "rR":
                    value, code = line[1:].split()
                    if code in wanted:
                        self.times[code].append(time)
                        self.values[code].append(float(value))
        if not self.names:
            raise ValueError(f"{path} has no signals under {scope}")
        if scale is None:
            raise ValueError(f"{path} has no time scale in ps, ns or us")
        if scale != 1:
            for code in self.times:
                self.times[code] = [stamp * scale for stamp in self.times[code]]
        self.start = min(times[0] for times in self.times.values() if times)
        self.end = time * scale

    def covers(self, from_ns, to_ns):
        """The recording must span the window to within a nanosecond at each end."""
        if abs(self.start - from_ns * 1000) > 1000 or abs(self.end - to_ns * 1000) > 1000:
            raise ValueError(f"the VCD runs from {self.start / 1000} to {self.end / 1000} ns, "
                             f"not over the window {from_ns} to {to_ns} ns")

    def rising(self, name, bit=None):
        """Times of the rising edges of a one-bit signal, or of one bit of a vector, after the first dump."""
        if (name, bit) in self.rising_cache:
            return self.rising_cache[(name, bit)]
        code = self.names[name]
        times = self.times[code]
        values = self.values[code]
        if bit is not None:
            shift = bit - self.low_bits[code]
            values = [None if value is None else (int(value) >> shift) & 1 for value in values]
        edges = numpy.array([times[index] for index in range(1, len(times))
                             if values[index] == 1 and values[index - 1] == 0 and times[index] > self.start],
                            dtype=numpy.int64)
        self.rising_cache[(name, bit)] = edges
        return edges

    def changes(self, name):
        code = self.names[name]
        return numpy.array(self.times[code][1:], dtype=numpy.int64)

    def before(self, name, edges):
        """Values in force just before each edge, as integers (unknown bits read as 0)."""
        code = self.names[name]
        times = self.times[code]
        values = [0 if value is None else int(value) for value in self.values[code]]
        positions = numpy.searchsorted(numpy.array(times, dtype=numpy.int64), edges, side="left") - 1
        positions = numpy.clip(positions, 0, len(times) - 1)
        if self.widths[code] < 63:
            return numpy.array(values, dtype=numpy.int64)[positions], self.widths[code]
        return numpy.array(values, dtype=object)[positions], self.widths[code]


def read_window(vcd, from_ns, to_ns):
    if from_ns is not None and to_ns is not None:
        return from_ns, to_ns
    figures = {}
    with open(vcd + ".window") as window:
        for line in window:
            fields = line.split()
            if len(fields) == 2:
                figures[fields[0]] = float(fields[1])
    return figures["burst_start_ns"], figures["burst_end_ns"]


# Register transfer level source

TOKEN = re.compile(r"\s*(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*|[A-Za-z_$][\w$]*|"
                   r"===|!==|<<<|>>>|==|!=|<=|>=|&&|\|\||<<|>>|~&|~\||~\^|\^~|\+:|-:|\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\"(\\.|[^\"\\])*\"", "\"\"", text)
    return TOKEN.findall(text)


class Site:
    """One assignment to a register: its clock, and the conditions on the path to it."""

    def __init__(self, clock, conditions, loop_names, index=None):
        self.clock = clock
        self.conditions = conditions
        self.loop_names = set(loop_names)
        self.index = index


def group_end(tokens, position, opening, closing):
    depth = 0
    while position < len(tokens):
        if tokens[position] == opening:
            depth += 1
        elif tokens[position] == closing:
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise ValueError(f"no closing {closing}")


class ModuleReader:
    """Clocked assignments and instances of every module in a set of files."""

    def __init__(self, paths):
        self.sites = collections.defaultdict(lambda: collections.defaultdict(list))
        self.instances = collections.defaultdict(dict)
        self.genvars = collections.defaultdict(dict)
        sources = {}
        for path in paths:
            with open(path) as source:
                text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.DOTALL)
                text = re.sub(r"//[^\n]*", " ", text)
                for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
                    sources[match.group(1)] = match.group(2)
        for module, text in sources.items():
            tokens = tokenize(text)
            self.module = module
            self.tokens = tokens
            for index, token in enumerate(tokens[:-2]):
                if token in sources:
                    self.read_instance(index)
                elif token == "for" and tokens[index + 1] == "(":
                    end = group_end(tokens, index + 1, "(", ")")
                    if tokens[end + 1:end + 3] == ["begin", ":"]:
                        self.genvars[module][tokens[end + 3]] = tokens[index + 2]
            index = 0
            while index < len(tokens):
                if tokens[index] == "always" and tokens[index + 1] == "@":
                    index = self.read_always(index + 2)
                else:
                    index += 1

    def read_instance(self, index):
        tokens = self.tokens
        position = index + 1
        if tokens[position] == "#":
            position = group_end(tokens, position + 1, "(", ")") + 1
        if re.match(r"[A-Za-z_]\w*$", tokens[position]) and tokens[position + 1] == "(":
            self.instances[self.module][tokens[position]] = tokens[index]

    def read_always(self, position):
        tokens = self.tokens
        end = group_end(tokens, position, "(", ")")
        sensitivity = tokens[position + 1:end]
        clock = None
        resets = set()
        for index, token in enumerate(sensitivity):
            if token == "posedge" and clock is None:
                clock = sensitivity[index + 1]
                if index + 2 < len(sensitivity) and sensitivity[index + 2] == "[":
                    clock += "".join(sensitivity[index + 2:sensitivity.index("]", index) + 1])
            elif token == "negedge":
                resets.add(sensitivity[index + 1])
        self.clock = clock
        self.resets = resets
        try:
            return self.statement(end + 1, [], [])
        except (IndexError, ValueError):
            raise ValueError(f"cannot read an always block of {self.module}") from None

    def statement(self, position, conditions, loops):
        tokens = self.tokens
        token = tokens[position]
        if token == "begin":
            position += 1
            if tokens[position] == ":":
                position += 2
            while tokens[position] != "end":
                position = self.statement(position, conditions, loops)
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 2
            return position
        if token == "if":
            end = group_end(tokens, position + 1, "(", ")")
            condition = " ".join(tokens[position + 2:end])
            plain = condition.replace(" ", "")
            is_reset = any(plain in (f"!{reset}", f"~{reset}") for reset in self.resets)
            if is_reset:
                # Reset values are not loads, and the branch after them has no condition
                position = self.statement(end + 1, conditions + ["1'b0"], loops)
                if tokens[position] == "else":
                    position = self.statement(position + 1, conditions, loops)
                return position
            position = self.statement(end + 1, conditions + [f"({condition})"], loops)
            if position < len(tokens) and tokens[position] == "else":
                position = self.statement(position + 1, conditions + [f"!({condition})"], loops)
            return position
        if token in ("case", "casez", "casex"):
            end = group_end(tokens, position + 1, "(", ")")
            selector = " ".join(tokens[position + 2:end])
            position = end + 1
            labels_seen = []
            while tokens[position] != "endcase":
                if tokens[position] == "default":
                    position += 1
                    if tokens[position] == ":":
                        position += 1
                    others = " || ".join(f"(({selector}) == ({label}))" for label in labels_seen) or "1'b0"
                    position = self.statement(position, conditions + [f"!({others})"], loops)
                    continue
                colon = position
                depth = 0
                while not (tokens[colon] == ":" and depth == 0):
                    depth += tokens[colon] in "([{"
                    depth -= tokens[colon] in ")]}"
                    colon += 1
                labels = []
                label = []
                for label_token in tokens[position:colon] + [","]:
                    if label_token == "," and label:
                        labels.append(" ".join(label))
                        label = []
                    elif label_token != ",":
                        label.append(label_token)
                labels_seen += labels
                matched = " || ".join(f"(({selector}) == ({label}))" for label in labels)
                position = self.statement(colon + 1, conditions + [f"({matched})"], loops)
            return position + 1
        if token == "for":
            end = group_end(tokens, position + 1, "(", ")")
            loop_name = tokens[position + 2]
            return self.statement(end + 1, conditions, loops + [loop_name])
        if token in ("assert", "assume", "cover"):
            end = group_end(tokens, position + 1, "(", ")")
            position = end + 1
            if tokens[position] == "else":
                return self.statement(position + 1, conditions, loops)
            return position + 1 if tokens[position] == ";" else self.statement(position, conditions, loops)
        if token == ";":
            return position + 1

        # Assignment or task call, up to its semicolon
        end = position
        depth = 0
        operator = None
        while not (tokens[end] == ";" and depth == 0):
            depth += tokens[end] in "([{"
            depth -= tokens[end] in ")]}"
            if depth == 0 and operator is None and tokens[end] in ("<=", "="):
                operator = end
            end += 1
        if operator is not None and tokens[operator] == "<=" and self.clock:
            target = tokens[position:operator]
            names = [target[0]] if target[0] != "{" else [
                name for index, name in enumerate(target)
                if re.match(r"[A-Za-z_]\w*$", name) and target[index - 1] in ("{", ",")]
            index = None
            if len(target) > 1 and target[1] == "[":
                index = " ".join(target[2:group_end(target, 1, "[", "]")])
            for name in names:
                self.sites[self.module][name].append(Site(self.clock, conditions, loops, index))
        return end + 1


# Expressions of load conditions, over sampled values

class Unknown(Exception):
    pass


class Expression:
    """A Verilog expression evaluated element by element on arrays of sampled values."""

    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Unknown(f"expected {expected} at {token}")
        self.position += 1
        return token

    def evaluate(self, lookup):
        self.lookup = lookup
        self.position = 0
        self.low = 0
        value = self.ternary()
        if self.peek() is not None:
            raise Unknown(f"left over {self.peek()}")
        return value

    def ternary(self):
        condition = self.binary(0)
        if self.peek() == "?":
            self.take()
            first = self.ternary()
            self.take(":")
            second = self.ternary()
            width = max(first[1], second[1])
            return numpy.where(condition[0] != 0, first[0], second[0]), width
        return condition

    LEVELS = [("||",), ("&&",), ("|",), ("^", "~^", "^~"), ("&",), ("==", "!=", "===", "!=="),
              ("<", "<=", ">", ">="), ("<<", ">>"), ("+", "-")]

    def binary(self, level):
        if level == len(self.LEVELS):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in self.LEVELS[level]:
            operator = self.take()
            right = self.binary(level + 1)
            left = self.apply(operator, left, right)
        return left

    @staticmethod
    def apply(operator, left, right):
        (first, first_width), (second, second_width) = left, right
        width = max(first_width, second_width)
        mask = (1 << width) - 1
        if operator == "||":
            return ((first != 0) | (second != 0)).astype(numpy.int64), 1
        if operator == "&&":
            return ((first != 0) & (second != 0)).astype(numpy.int64), 1
        if operator == "|":
            return first | second, width
        if operator == "&":
            return first & second, width
        if operator == "^":
            return first ^ second, width
        if operator in ("~^", "^~"):
            return ~(first ^ second) & mask, width
        if operator in ("==", "==="):
            return (first == second).astype(numpy.int64), 1
        if operator in ("!=", "!=="):
            return (first != second).astype(numpy.int64), 1
        if operator in ("<", "<=", ">", ">="):
            result = {"<": first < second, "<=": first <= second, ">": first > second, ">=": first >= second}
            return result[operator].astype(numpy.int64), 1
        if operator == "<<":
            return (first << second) & mask, width
        if operator == ">>":
            return first >> second, width
        if operator == "+":
            return (first + second) & mask, width
        return (first - second) & mask, width

    def unary(self):
        token = self.peek()
        if token in ("!", "~", "&", "|", "^", "~&", "~|", "-", "+"):
            self.take()
            value, width = self.unary()
            mask = (1 << width) - 1
            if token == "!":
                return (value == 0).astype(numpy.int64), 1
            if token == "~":
                return ~value & mask, width
            if token == "&":
                return (value == mask).astype(numpy.int64), 1
            if token == "~&":
                return (value != mask).astype(numpy.int64), 1
            if token == "|":
                return (value != 0).astype(numpy.int64), 1
            if token == "~|":
                return (value == 0).astype(numpy.int64), 1
            if token == "-":
                return (-value) & mask, width
            if token == "+":
                return value, width
            raise Unknown("reduction xor")
        return self.select(self.primary())

    def primary(self):
        token = self.take()
        if token == "(":
            value = self.ternary()
            self.take(")")
            return value
        if token == "{":
            first = self.ternary()
            if self.peek() == "{":
                # Replication
                self.take()
                part = self.ternary()
                self.take("}")
                self.take("}")
                count = int(numpy.max(first[0]))
                value, width = 0, 0
                for _ in range(count):
                    value, width = (value << part[1]) | part[0], width + part[1]
                return value, width
            parts = [first]
            while self.peek() == ",":
                self.take()
                parts.append(self.ternary())
            self.take("}")
            value, width = 0, 0
            for part, part_width in parts:
                value, width = (value << part_width) | part, width + part_width
            return value, width
        match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)$", token)
        if match:
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
            return numpy.int64(int(match.group(3).replace("_", ""), base)), int(match.group(1) or 32)
        if re.match(r"\d[\d_]*$", token):
            return numpy.int64(int(token.replace("_", ""))), 32
        if re.match(r"[A-Za-z_]\w*$", token):
            name = token
            if self.peek() == "[" and self.lookup(None, f"{name}[") is not None:
                # An element of an array, when the index is a constant
                saved = self.position
                self.take("[")
                index = self.peek()
                if index.isdigit() and self.tokens[self.position + 1] == "]":
                    self.position += 2
                    return self.signal(f"{name}[{index}]")
                self.position = saved
            return self.signal(name)
        raise Unknown(f"cannot read {token}")

    def signal(self, name):
        values, width, low = self.lookup(name, None)
        self.low = low
        return values, width

    def select(self, value):
        while self.peek() == "[":
            self.take()
            first = self.ternary()
            data, width = value
            low = self.low
            self.low = 0
            if self.peek() == ":":
                self.take()
                second = self.ternary()
                self.take("]")
                high, low_bit = int(numpy.max(first[0])), int(numpy.max(second[0]))
                value = (data >> (low_bit - low)) & ((1 << (high - low_bit + 1)) - 1), high - low_bit + 1
            elif self.peek() in ("+:", "-:"):
                direction = self.take()
                size = self.ternary()
                self.take("]")
                count = int(numpy.max(size[0]))
                start = first[0] if direction == "+:" else first[0] - count + 1
                value = (data >> (start - low)) & ((1 << count) - 1), count
            else:
                self.take("]")
                value = (data >> (first[0] - low)) & 1, 1
        return value


# Register groups

def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def split_register(name):
    """Scope and register name of a signal or flip-flop, without bit or element indices."""
    scope, _, leaf = name.rpartition(".")
    return scope, re.sub(r"(\[\d+\])+$", "", leaf)


def module_scope(scope, readers):
    """Module of a scope, and the scope of that module's instance above any generate blocks."""
    module = TOP_MODULE
    instance_scope = ""
    parts = scope.split(".") if scope else []
    for index, part in enumerate(parts):
        instance = re.sub(r"\[\d+\]$", "", part)
        if instance in readers.instances.get(module, {}):
            module = readers.instances[module][instance]
            instance_scope = ".".join(parts[:index + 1])
    return module, instance_scope


def resolve(dump, scope, name, readers):
    """Full name of a signal seen from a scope, looking out through generate blocks."""
    _, instance_scope = module_scope(scope, readers)
    while True:
        full = f"{scope}.{name}" if scope else name
        if full in dump.names:
            return full
        if len(scope) <= len(instance_scope) or not scope:
            return None
        scope = scope.rpartition(".")[0]


def clock_edges(dump, scope, clock, readers):
    """Rising edges of a block's clock, which may be one bit of a vector."""
    match = re.match(r"(\w+)(?:\[(\w+)\])?$", clock)
    if not match:
        return None
    full = resolve(dump, scope, match.group(1), readers)
    if full is None:
        return None
    bit = match.group(2)
    if bit is not None and not bit.isdigit():
        parameter = resolve(dump, scope, bit, readers)
        if parameter is None:
            return None
        bit = dump.values[dump.names[parameter]][0]
    return dump.rising(full, None if bit is None else int(bit))


def cycles_of(dump, clocks):
    edges = {}
    for label, name in clocks:
        if name not in dump.names:
            raise ValueError(f"the VCD has no {name}")
        edges[label] = dump.rising(name)
    return edges


def domain_of(times, edges):
    best = None
    best_count = 0
    for label, clock_edges in edges.items():
        count = int(numpy.isin(times, clock_edges).sum())
        if count > best_count:
            best, best_count = label, count
    return best


def registers(arguments):
    from_ns, to_ns = read_window(arguments.vcd, arguments.from_ns, arguments.to_ns)
    dump = Dump(arguments.vcd, arguments.scope)
    dump.covers(from_ns, to_ns)
    clocks = [entry.split("=", 1) for entry in arguments.clock]
    edges = cycles_of(dump, clocks)
    rtl = os.path.abspath(arguments.rtl)
    readers = ModuleReader(sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v")))

    # Register groups from the layout's flip-flops, when given
    groups = collections.defaultdict(list)
    flops = collections.Counter()
    watts = collections.Counter()
    display = {}
    if arguments.power:
        _, register_cells, _ = read_liberty(arguments.liberty)
        for name, cell, _, _, _, total in read_instances(arguments.power):
            if cell not in register_cells:
                continue
            plain = re.sub(r"\$_\w+_$", "", name)
            scope, register = split_register(plain)
            key = fold(f"{scope}.{register}" if scope else register)
            flops[key] += 1
            watts[key] += total * 1e3
            display.setdefault(key, fold(plain))
            groups[key]

    # Signals of the VCD that the RTL assigns on a clock edge, one per register or array element
    for name in dump.names:
        scope, register = split_register(name)
        if not scope or register not in readers.sites.get(module_scope(scope, readers)[0], {}):
            continue
        key = fold(f"{scope}.{register}")
        if not arguments.power or key in groups:
            groups[key].append(name)

    # Each group
    rows = []
    for group, members in groups.items():
        if not members:
            rows.append({"group": display.get(group, group), "flops": flops[group], "mw": watts[group],
                         "missing": True})
            continue
        members.sort()
        bits = sum(dump.widths[dump.names[member]] for member in members)
        scope, register = split_register(members[0])
        sites = readers.sites[module_scope(scope, readers)[0]][register]
        domain = None
        for site in sites:
            site_edges = clock_edges(dump, scope, site.clock, readers)
            if site_edges is not None and len(site_edges):
                domain = domain_of(site_edges, edges)
                break
        change_times = [dump.changes(member) for member in members]
        domain = domain or domain_of(numpy.concatenate(change_times), edges) or clocks[0][0]
        domain_edges = edges[domain]
        cycles = len(domain_edges)
        changed = [numpy.isin(domain_edges, times) for times in change_times]

        # Loads: clock edges that reach the register with its conditions true
        source, loaded = load_masks(dump, members, sites, domain_edges, readers)
        row = {"group": display.get(group, group), "flops": flops[group] if arguments.power else bits,
               "mw": watts[group], "domain": domain, "missing": False, "source": source,
               "change_any": numpy.logical_or.reduce(changed).sum() / cycles,
               "change_each": numpy.mean([mask.sum() for mask in changed]) / cycles}
        if loaded is not None:
            row["load_any"] = numpy.logical_or.reduce(loaded).sum() / cycles
            row["load_each"] = numpy.mean([mask.sum() for mask in loaded]) / cycles
        rows.append(row)

    # Table
    rows.sort(key=lambda row: (-row["mw"], -row["flops"], row["group"]))
    print(f"Register groups in {arguments.vcd}, window {from_ns} to {to_ns} ns: "
          + ", ".join(f"{len(edge_times)} {label} cycles" for label, edge_times in edges.items()))
    print("Fractions are of the cycles of the group's own clock domain. 'any' counts a cycle in which any register "
          "of the group changes or loads, 'each' is the mean over its registers and array elements. '>=' marks a "
          "load condition that could not be read from the VCD, where the changes stand in as a lower bound.")
    count_label = "flops" if arguments.power else "bits"
    print(f"{'group':62} {'domain':8} {count_label:>6} {'mW':>7} {'chg any':>8} {'chg each':>8} {'load any':>8} "
          f"{'load each':>9}  load from")
    shown = rows if arguments.limit is None else rows[:arguments.limit]
    for row in shown:
        print(format_row(row) if arguments.power else format_row(row).replace("   0.000 ", "       - ", 1))
    rest = rows[len(shown):]
    if rest:
        present = [row for row in rest if not row["missing"]]
        flop_sum = sum(row["flops"] for row in present)
        load = sum(row["flops"] * load_or_change(row) for row in present) / max(flop_sum, 1)
        change = sum(row["flops"] * row["change_each"] for row in present) / max(flop_sum, 1)
        print(f"{'rest (' + str(len(rest)) + ' groups)':62} {'':8} {sum(row['flops'] for row in rest):6d} "
              f"{sum(row['mw'] for row in rest):7.3f} {'':8} {change:8.4f} {'':8} {load:9.4f}  "
              "each, as means weighted by flops")
    for limit in (0.01, 0.1, 0.5):
        quiet = [row for row in rows if not row["missing"] and load_or_change(row) < limit]
        print(f"groups whose registers load in under {limit:g} of their cycles: {len(quiet)}, "
              f"{sum(row['flops'] for row in quiet)} flops, {sum(row['mw'] for row in quiet):.3f} mW")
    missing = [row["group"] for row in rows if row["missing"]]
    total_flops = sum(row["flops"] for row in rows)
    print(f"{len(rows)} groups, {total_flops} flops, {sum(row['mw'] for row in rows):.3f} mW; "
          f"{len(missing)} groups missing from the VCD")
    return 0


def load_or_change(row):
    return row.get("load_each", row["change_each"])


def format_row(row):
    if row["missing"]:
        return f"{row['group']:62} {'':8} {row['flops']:6d} {row['mw']:7.3f}  missing from the VCD"
    if "load_any" in row:
        load = f"{row['load_any']:8.4f} {row['load_each']:9.4f}"
    else:
        load = f"{'>=' + format(row['change_any'], '.4f'):>8} {'>=' + format(row['change_each'], '.4f'):>9}"
    return (f"{row['group']:62} {row['domain']:8} {row['flops']:6d} {row['mw']:7.3f} {row['change_any']:8.4f} "
            f"{row['change_each']:8.4f} {load}  {row['source']}")


def load_masks(dump, members, sites, domain_edges, readers):
    """How a group loads, and for each register or array element the domain cycles in which it loads."""
    live = [site for site in sites if "1'b0" not in site.conditions]
    if not live:
        return "no clocked assignment found", None
    conditions = [" && ".join(site.conditions) for site in live]
    for site, text in zip(live, conditions):
        if any(re.search(rf"\b{re.escape(name)}\b", text) for name in site.loop_names):
            return "changes only: condition uses a loop index", None
    gated = False
    by_element = False
    cache = {}
    masks = []
    for member in members:
        scope, _ = split_register(member)
        element = re.search(r"\[(\d+)\]$", member.rpartition(".")[2])
        mask = numpy.zeros(len(domain_edges), dtype=bool)
        for number, (site, text) in enumerate(zip(live, conditions)):
            if (scope, number) not in cache:
                try:
                    cache[(scope, number)] = site_loads(dump, scope, site, text, domain_edges, readers)
                except (Unknown, IndexError, ValueError, TypeError, OverflowError) as error:
                    return f"changes only: {error}", None
            site_edges, loads, index = cache[(scope, number)]
            gated = gated or len(site_edges) < len(domain_edges)
            if element and index is not None:
                # An array element loads only when the write index selects it
                loads = loads & (index == int(element.group(1)))
                by_element = True
            mask |= numpy.isin(domain_edges, site_edges[loads])
        masks.append(mask)

    suffix = ", by write index" if by_element else ""
    if any(not site.conditions for site in live):
        return ("clock gate" if gated else "every cycle") + suffix, masks
    texts = sorted(set(conditions))
    if len(texts) == 1 and re.match(r"\(\s*[A-Za-z_]\w*\s*\)$", texts[0]):
        return f"signal {texts[0].strip('() ')}" + (" behind a clock gate" if gated else "") + suffix, masks
    summary = " | ".join(texts)
    if len(summary) > 60:
        summary = summary[:57] + "..."
    return f"expression {summary}" + suffix, masks


def site_loads(dump, scope, site, text, domain_edges, readers):
    """Edges of one assignment's clock, whether its conditions hold at each, and its write index there."""
    site_edges = clock_edges(dump, scope, site.clock, readers)
    if site_edges is None:
        raise Unknown(f"no clock {site.clock} in the VCD")
    site_edges = site_edges[numpy.isin(site_edges, domain_edges)]
    if len(site_edges) == 0:
        return site_edges, numpy.zeros(0, dtype=bool), None

    def lookup(name, prefix):
        if prefix is not None:
            return True if resolve(dump, scope, prefix.rstrip("[") + "[0]", readers) else None
        full = resolve(dump, scope, name, readers)
        if full is None:
            # A generate loop's index is the number in its scope name
            module, instance_scope = module_scope(scope, readers)
            for part in scope[len(instance_scope):].split("."):
                match = re.match(r"(\w+)\[(\d+)\]$", part)
                if match and readers.genvars[module].get(match.group(1)) == name:
                    return numpy.int64(int(match.group(2))), 32, 0
            raise Unknown(f"no {name} in the VCD")
        return (*dump.before(full, site_edges), dump.low_bits[dump.names[full]])

    loads = numpy.ones(len(site_edges), dtype=bool)
    if text:
        value, _ = Expression(text).evaluate(lookup)
        loads = numpy.broadcast_to(numpy.asarray(value) != 0, site_edges.shape)
    index = None
    # A write inside a loop over the array reaches every element
    if site.index and not any(re.search(rf"\b{re.escape(name)}\b", site.index) for name in site.loop_names):
        value, _ = Expression(site.index).evaluate(lookup)
        index = numpy.broadcast_to(numpy.asarray(value), site_edges.shape)
    return site_edges, loads, index


# Clock gates

def gates(arguments):
    from_ns, to_ns = read_window(arguments.vcd, arguments.from_ns, arguments.to_ns)
    dump = Dump(arguments.vcd, arguments.scope)
    dump.covers(from_ns, to_ns)
    scopes = sorted({name.rpartition(".")[0] for name in dump.names
                     if GATE_SCOPE.match(name.rpartition(".")[0].rpartition(".")[2])})
    groups = collections.defaultdict(list)
    for scope in scopes:
        needed = [f"{scope}.{port}" for port in ("clk", "enable", "gated_clk")]
        if any(name not in dump.names for name in needed):
            print(f"FAIL  {scope} has no clk, enable or gated_clk in the VCD")
            return 1
        clock_edges = dump.rising(f"{scope}.clk")
        if len(clock_edges) == 0:
            groups[fold(scope)].append((scope, 0, 0.0, 0.0))
            continue
        enable, _ = dump.before(f"{scope}.enable", clock_edges)
        gated = numpy.isin(clock_edges, dump.rising(f"{scope}.gated_clk")).sum()
        groups[fold(scope)].append((scope, len(clock_edges), float(numpy.mean(enable != 0)),
                                    gated / len(clock_edges)))

    print(f"Clock gates in {arguments.vcd}, window {from_ns} to {to_ns} ns")
    print("Duty is the fraction of the gate's input clock edges at which enable was high just before the edge; "
          "open is the fraction that passed the gate.")
    print(f"{'gate':70} {'count':>5} {'edges':>7} {'duty':>7} {'min':>7} {'max':>7} {'open':>7}")
    for group, members in sorted(groups.items()):
        duties = [member[2] for member in members]
        opens = [member[3] for member in members]
        print(f"{group:70} {len(members):5d} {max(member[1] for member in members):7d} {numpy.mean(duties):7.4f} "
              f"{min(duties):7.4f} {max(duties):7.4f} {numpy.mean(opens):7.4f}")
        if arguments.each:
            for scope, edge_count, duty, opened in members:
                print(f"  {scope:68} {'':5} {edge_count:7d} {duty:7.4f} {'':7} {'':7} {opened:7.4f}")
    print(f"{len(scopes)} gates in {len(groups)} groups")
    return 0 if scopes else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("record", help="simulate the workload and record its power window")
    command.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    command.add_argument("--bench", default=ROOT, help="folder with tb/, model/ and design.json")
    command.add_argument("--build", required=True)
    command.add_argument("--vcd", required=True)
    command.add_argument("--seed", default=1, type=int)
    command.add_argument("--reuse", action="store_true", help="keep an existing simulator build")

    for name, text in [("registers", "load and change fractions of register groups"),
                       ("gates", "enable duty of clock gates")]:
        command = commands.add_parser(name, help=text)
        command.add_argument("vcd")
        command.add_argument("--from-ns", type=float)
        command.add_argument("--to-ns", type=float)
        command.add_argument("--scope", default=TOP_SCOPE)
        if name == "registers":
            command.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
            command.add_argument("--power", help="instances.tsv of a sign-off run, for flops and mW by group")
            command.add_argument("--liberty", default=LIBERTY)
            command.add_argument("--clock", action="append", default=None,
                                 help="domain=signal, a reference clock below the scope")
            command.add_argument("--limit", type=int)
        else:
            command.add_argument("--each", action="store_true", help="list every gate")
    arguments = parser.parse_args()
    if getattr(arguments, "clock", "") is None:
        arguments.clock = CLOCKS

    try:
        if arguments.command == "record":
            return record(arguments)
        if arguments.command == "registers":
            return registers(arguments)
        return gates(arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
