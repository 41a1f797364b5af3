#!/usr/bin/env python3
"""Find nets of a flat gate netlist by their function, for a metal-only change.

Synthesis names most nets by number, so the change's plan finds the nets it reads by what
they compute. The netlist is simulated bit-parallel on a few thousand patterns: chosen
registers take patterns that give each wanted function a known signature, every other
register and input takes random values, and a net whose signature equals a function (or its
complement) is reported. A match on 4,096 patterns names a candidate; sign-off's equivalence
check on the changed layout is the proof.

    find_nets.py NETLIST --liberty TYPICAL.lib
"""

import argparse
import random
import re
import sys

WIDTH = 4096
TABLE = "\\u_core.u_frame_table."
CONFIG = "\\u_core.u_config_registers."
# Table code: the check-bit masks and the data columns of the interface's Hsiao (30,24) code
MASKS = [0xF12CB7, 0xF2555B, 0x749A6D, 0xB8E38E, 0xDF03F0, 0xEFFC00]
COLUMNS = 0x3B372F1F383432312C2A292625231C1A191615130E0D0B07


def read_liberty(path):
    cells = {}
    text = open(path).read()
    starts = [m for m in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, m in enumerate(starts):
        body = text[m.end(): starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        pins = {}
        found = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
        for k, pm in enumerate(found):
            part = body[pm.end(): found[k + 1].start() if k + 1 < len(found) else len(body)]
            direction = re.search(r'direction\s*:\s*"?(\w+)', part)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', part)
            pins[pm.group(1)] = (direction.group(1) if direction else None,
                                 function.group(1) if function else None)
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        cells[m.group(1)] = (pins, sequential)
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("+", "|").replace("*", "&")
    return re.sub(r"\)\s+\(", ")&(", text).strip()


def read_netlist(path):
    text = open(path).read()
    instances = []
    for m in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S | re.M):
        pins = {}
        for c in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)', m.group(3)):
            pins[c.group(1)] = (c.group(2) or "").strip()
        instances.append((m.group(1), m.group(2).strip(), pins))
    return instances


def simulate(instances, cells, fixed, seed):
    """Values of every combinational net, with the nets in fixed held to their patterns."""
    mask = (1 << WIDTH) - 1
    rng = random.Random(seed)
    gates = []
    driver = {}
    for cell, name, pins in instances:
        if cell not in cells or cells[cell][1]:
            continue
        library_pins = cells[cell][0]
        outputs = [(p, compile(python_expression(library_pins[p][1]), cell, "eval"))
                   for p in pins if library_pins.get(p, (None,))[0] == "output" and library_pins[p][1]]
        inputs = [p for p in pins if library_pins.get(p, (None,))[0] == "input"]
        if outputs:
            gate = (name, pins, inputs, outputs)
            gates.append(gate)
            for p, _ in outputs:
                driver[pins[p]] = gate
    order = []
    state = {}
    sys.setrecursionlimit(200000)

    def visit(gate):
        if state.get(gate[0]):
            return
        state[gate[0]] = 1
        for p in gate[2]:
            source = driver.get(gate[1].get(p))
            if source:
                visit(source)
        order.append(gate)

    for gate in gates:
        visit(gate)
    values = {"1'b0": 0, "1'b1": mask}
    values.update(fixed)
    for name, pins, inputs, outputs in order:
        scope = {}
        for p in inputs:
            net = pins.get(p)
            if net not in values:
                values[net] = rng.getrandbits(WIDTH)
            scope[p] = values[net]
        for p, code in outputs:
            values[pins[p]] = eval(code, {}, scope) & mask
    return values


def signature(predicate):
    return sum(1 << i for i in range(WIDTH) if predicate(i))


def parity(value):
    return bin(value).count("1") & 1


def table_patterns(rng):
    """Stored table words: codewords with no, one or two bits inverted."""
    columns = [(COLUMNS >> (8 * i)) & 0x3F for i in range(24)]
    words, outcomes = [], []
    for _ in range(WIDTH):
        data = rng.getrandbits(24)
        check = sum(parity(data & MASKS[j]) << j for j in range(6))
        word = data | (check << 24) | (rng.getrandbits(2) << 30)
        for bit in rng.sample(range(30), rng.choice([0, 1, 1, 2])):
            word ^= 1 << bit
        stored = word & 0xFFFFFF
        syndrome = sum((parity(stored & MASKS[j]) ^ ((word >> (24 + j)) & 1)) << j for j in range(6))
        corrected = syndrome in columns or (syndrome != 0 and syndrome & (syndrome - 1) == 0)
        outcomes.append((syndrome != 0 and not corrected, corrected))
        words.append(word)
    return words, outcomes


def bus(name, words, bits):
    return {f"{name}[{b}]": sum(((w >> b) & 1) << i for i, w in enumerate(words)) for b in range(bits)}


def report(values, targets):
    mask = (1 << WIDTH) - 1
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    for label, value in targets.items():
        same = sorted(by_value.get(value, []))
        inverse = sorted(by_value.get(~value & mask, []))
        print(f"{label:34s} {' '.join(same) or '-'}" + (f"   inverted: {' '.join(inverse)}" if inverse else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()
    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    rng = random.Random(5)

    # Frame table decoders: each word's corrected and uncorrectable outcomes
    pointer, pointer_outcome = table_patterns(rng)
    count, count_outcome = table_patterns(rng)
    fixed = {}
    fixed.update(bus(TABLE + "pointer_dout", pointer, 32))
    fixed.update(bus(TABLE + "count_dout", count, 32))
    values = simulate(instances, cells, fixed, seed=1)
    report(values, {
        "pointer word uncorrectable": signature(lambda i: pointer_outcome[i][0]),
        "pointer word corrected": signature(lambda i: pointer_outcome[i][1]),
        "count word uncorrectable": signature(lambda i: count_outcome[i][0]),
        "count word corrected": signature(lambda i: count_outcome[i][1]),
    })

    # Register file: the CONTROL decode of the held command
    addresses = [rng.choice([0, 1, 1, 1, 2, 3, 4, 5, 0x10, 0x11, rng.getrandbits(7)]) for _ in range(WIDTH)]
    fixed = bus(CONFIG + "command_address", addresses, 7)
    valid = rng.getrandbits(WIDTH)
    write = rng.getrandbits(WIDTH)
    fixed[CONFIG + "request_valid"] = valid
    fixed[CONFIG + "command_write"] = write
    values = simulate(instances, cells, fixed, seed=2)
    control = signature(lambda i: addresses[i] == 1)
    mask = (1 << WIDTH) - 1
    report(values, {
        "CONTROL write select": control & valid & write,
        "CONTROL read select": control & valid & ~write & mask,
    })


if __name__ == "__main__":
    main()
