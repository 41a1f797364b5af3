#!/usr/bin/env python3
"""Hold the scan chains of ijroc to the specification's scan targets."""

import argparse
import re
import sys

CHAIN_COUNT = 16
GROUP_COUNT = 4
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "p2c"}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LATCH = re.compile(r"^sg13g2_dl([lh])r?q?_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
GROUP_MUX = re.compile(r"g_group\\?\[(\d)\\?\]\.u_core_clk_mux")
SPARE = re.compile(r"^spare_c\d+_")
TIE_LOW = "sg13g2_tielo"


# Chain report
# A chain line gives chain, group, length, ports and crossings; the indented lines below
# it list the chain's cells from the scan input on, as "flop GROUP NAME" or
# "latch low|high NAME".
def read_report(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            fields = dict(zip(words[0:12:2], words[1:12:2]))
            chains.append({
                "chain": int(fields["chain"]),
                "group": int(fields["group"]),
                "length": int(fields["length"]),
                "input": fields["input"],
                "output": fields["output"],
                "crossings": words[11:],
                "cells": [],
            })
        elif words[0] == "flop" and chains:
            chains[-1]["cells"].append(("flop", int(words[1]), words[2]))
        elif words[0] == "latch" and chains:
            chains[-1]["cells"].append(("latch", words[1], words[2]))
        else:
            raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


# Placed design
# Pad nets stand among the special nets, so both sections give connections.
def read_def(path):
    components = {}
    nets = {}
    pins_of = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS" and statement[0] == "-":
            name, master = statement[1], statement[2]
            location = (0, 0)
            if "(" in statement:
                at = statement.index("(")
                location = (int(statement[at + 1]), int(statement[at + 2]))
            components[name] = {"master": master, "at": location}
        elif section in ("NETS", "SPECIALNETS") and statement[0] == "-":
            name = statement[1]
            pins = []
            for index, word in enumerate(statement):
                if word == "(" and statement[index + 1] != "PIN":
                    pins.append((statement[index + 1], statement[index + 2]))
                elif word == "(":
                    pins.append(("PIN", statement[index + 2]))
                if word == "+":
                    break
            nets.setdefault(name, []).extend(pins)
            for instance, pin in pins:
                pins_of.setdefault(instance, {})[pin] = name
        statement = []
    return components, nets, pins_of


class Design:
    def __init__(self, path):
        self.components, self.nets, self.pins_of = read_def(path)
        self.driver = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance != "PIN" and pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
        self.port_net = {pin: net for net, pins in self.nets.items() for instance, pin in pins if instance == "PIN"}

    def master(self, instance):
        return self.components[instance]["master"]

    def pin_net(self, instance, pin):
        return self.pins_of.get(instance, {}).get(pin)

    def core_net(self, port):
        for instance, pin in self.nets.get(self.port_net.get(port, ""), []):
            if instance != "PIN" and pin == "pad":
                for core_pin in ("p2c", "c2p"):
                    net = self.pin_net(instance, core_pin)
                    if net:
                        return net, instance
        raise SystemExit(f"no pad with a core net on port {port}")

    def output_net(self, instance):
        for pin, net in self.pins_of.get(instance, {}).items():
            if pin in OUTPUT_PINS:
                return net
        return None

    # Repair and hold fixing leave buffers, delay cells and inverter pairs on any net, so
    # a signal is followed to its root with the number of inversions on the way.
    def root(self, net):
        inversions = 0
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            instance, pin = self.driver[net]
            master = self.master(instance)
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                break
            net = self.pin_net(instance, "A")
        return net, inversions

    # Two groups may shift on opposite phases of one flip-flop.
    def phase(self, net):
        root, inversions = self.root(net)
        return root, inversions % 2

    def driven_from(self, net, source):
        root, inversions = self.root(net)
        return root == source and inversions % 2 == 0

    def clock_group(self, net, phases):
        """Group of a clock net, and the inversions between its group mux and the cell."""
        inversions = 0
        seen = set()
        while net and net not in seen:
            seen.add(net)
            if net not in self.driver:
                return None, inversions
            instance, pin = self.driver[net]
            master = self.master(instance)
            if master.startswith("sg13g2_IOPad"):
                return "pad", inversions
            select = self.pin_net(instance, "A1")
            if select and self.phase(select) in phases:
                return phases[self.phase(select)], inversions
            if CLOCK_GATE.match(master):
                net = self.pin_net(instance, "CLK")
            elif BUFFER.match(master):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.pin_net(instance, "A")
            else:
                return None, inversions
        return None, inversions

    def scan_loads(self, net, wanted):
        """Loads on a net, through buffers and inverters, that are in wanted."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.nets.get(net, []):
                if instance == "PIN" or pin in OUTPUT_PINS:
                    continue
                master = self.master(instance)
                if (instance, pin) in wanted:
                    found.append((instance, pin, inversions))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((self.output_net(instance), inversions))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.output_net(instance), inversions + 1))
        return found


def chains_from_def(design, problems, notes):
    # Group phases, by the core_clk mux of each group
    phases = {}
    for instance in design.components:
        match = GROUP_MUX.search(instance)
        if match:
            phases[design.phase(design.pin_net(instance, "A1"))] = int(match.group(1))
    if len(phases) != GROUP_COUNT:
        problems.append(f"found {len(phases)} of the {GROUP_COUNT} group clock muxes")

    scan_flops = [name for name, component in design.components.items() if SCAN_FLOP.match(component["master"])]

    # Spare flip-flops whose output is open stay out of the chains, with SCE, SCD and CLK
    # tied low. A spare that a change has put to use counts as any other flip-flop.
    def open_output(name):
        net = design.pin_net(name, "Q")
        return net is None or len(design.nets.get(net, [])) <= 1

    spare_flops = [name for name in scan_flops if SPARE.match(name) and open_output(name)]
    scan_flops = [name for name in scan_flops if name not in set(spare_flops)]
    for name in spare_flops:
        for pin in ("SCE", "SCD", "CLK"):
            driver = design.driver.get(design.pin_net(name, pin))
            if driver is None or design.master(driver[0]) != TIE_LOW:
                problems.append(f"spare {name}: {pin} is not tied low")
    notes.append(f"{len(spare_flops)} unused spare flip-flops outside the chains, SCE, SCD and CLK tied low")
    plain_flops = [name for name, component in design.components.items() if PLAIN_FLOP.match(component["master"])]
    latches = [name for name, component in design.components.items() if LATCH.match(component["master"])]
    group_of = {}
    clock_inverted = {}
    for name in scan_flops + latches:
        clock_pin = "CLK" if name in scan_flops else ("GATE_N" if "GATE_N" in design.pins_of.get(name, {}) else "GATE")
        group_of[name], inversions = design.clock_group(design.pin_net(name, clock_pin), phases)
        clock_inverted[name] = inversions % 2 == 1
        if name in scan_flops and clock_inverted[name]:
            problems.append(f"{name}: clock of group {group_of[name]} arrives inverted")
    for name in plain_flops:
        if design.clock_group(design.pin_net(name, "CLK"), phases)[0] != "pad":
            problems.append(f"{name} is a flip-flop without scan outside the shift phase generator")

    # scan_en reaches every scan flip-flop
    scan_enable, _ = design.core_net("scan_en")
    for name in scan_flops:
        if not design.driven_from(design.pin_net(name, "SCE"), scan_enable):
            problems.append(f"{name}: SCE is not driven from scan_en")

    test_mode, _ = design.core_net("test_mode")
    wanted = {(name, "SCD") for name in scan_flops} | {(name, "D") for name in latches}
    chains = []
    for chain in range(CHAIN_COUNT):
        group = chain // GROUP_COUNT
        input_port = f"sensor{group}_data[{chain % 4}]"
        output_port = f"out_data[{chain}]"
        net, _ = design.core_net(input_port)
        pad_net, _ = design.core_net(output_port)
        mux_net, inversions = design.root(pad_net)
        mux = design.driver.get(mux_net, (None, None))[0]
        if not mux or not design.driven_from(design.pin_net(mux, "S"), test_mode):
            problems.append(f"chain {chain}: {output_port} has no output mux selected by test_mode")
        elif inversions % 2:
            problems.append(f"chain {chain}: {output_port} is inverted after the output mux")
        ending = {(mux, "A1")} if mux else set()
        cells = []
        visited = set()
        while True:
            loads = design.scan_loads(net, wanted | ending)
            ends = [load for load in loads if (load[0], load[1]) in ending]
            steps = [load for load in loads if (load[0], load[1]) not in ending]
            if ends and not steps:
                if ends[0][2] % 2:
                    problems.append(f"chain {chain}: the output is inverted")
                break
            if len(steps) != 1:
                problems.append(f"chain {chain}: {len(steps)} scan loads after {len(cells)} cells, and no output mux")
                break
            instance, pin, inversions = steps[0]
            if instance in visited:
                problems.append(f"chain {chain}: loops back to {instance}")
                break
            visited.add(instance)
            if inversions % 2:
                problems.append(f"chain {chain}: inverted into {instance}")
            if pin == "SCD":
                cells.append(("flop", group_of[instance], instance))
            else:
                open_low = LATCH.match(design.master(instance)).group(1) == "l"
                polarity = "low" if open_low != clock_inverted[instance] else "high"
                sender = cells[-1][2] if cells and cells[-1][0] == "flop" else None
                if sender and group_of[instance] != group_of[sender]:
                    problems.append(f"chain {chain}: latch {instance} opens on group {group_of[instance]}, "
                                    f"its sender is in group {group_of[sender]}")
                cells.append(("latch", polarity, instance))
            net = design.pin_net(instance, "Q")
        length = sum(1 for cell in cells if cell[0] == "flop")
        chains.append({"chain": chain, "group": group, "length": length, "input": input_port,
                       "output": output_port, "crossings": None, "cells": cells})

    stitched = {cell[2] for entry in chains for cell in entry["cells"] if cell[0] == "flop"}
    missing = [name for name in scan_flops if name not in stitched]
    if missing:
        problems.append(f"{len(missing)} scan flip-flops are in no chain, such as {missing[0]}")
    wire = 0
    for entry in chains:
        for before, after in zip(entry["cells"], entry["cells"][1:]):
            a = design.components[before[2]]["at"]
            b = design.components[after[2]]["at"]
            wire += abs(a[0] - b[0]) + abs(a[1] - b[1])
    return chains, wire


def check_chains(chains, problems, notes):
    numbers = sorted(entry["chain"] for entry in chains)
    if numbers != list(range(CHAIN_COUNT)):
        problems.append(f"chains {numbers}, not 0 to {CHAIN_COUNT - 1}")

    lengths = []
    owners = {}
    for entry in chains:
        chain = entry["chain"]
        group = chain // GROUP_COUNT
        flops = [cell for cell in entry["cells"] if cell[0] == "flop"]
        lengths.append(len(flops))
        if entry["group"] != group:
            problems.append(f"chain {chain}: in group {entry['group']}, not {group}")
        if entry["input"] != f"sensor{group}_data[{chain % 4}]" or entry["output"] != f"out_data[{chain}]":
            problems.append(f"chain {chain}: shifts from {entry['input']} to {entry['output']}")
        if entry["length"] != len(flops):
            problems.append(f"chain {chain}: stated length {entry['length']}, counted {len(flops)}")
        if not flops:
            problems.append(f"chain {chain}: holds no flip-flop")
            continue
        if entry["cells"][0][0] != "flop" or entry["cells"][-1][0] != "flop":
            problems.append(f"chain {chain}: starts or ends on a latch")
        if flops[0][1] != group or flops[-1][1] != group:
            problems.append(f"chain {chain}: starts in group {flops[0][1]} and ends in group {flops[-1][1]}")
        for cell in flops:
            if cell[2] in owners:
                problems.append(f"{cell[2]} is in chains {owners[cell[2]]} and {chain}")
            owners[cell[2]] = chain

        # Crossings
        crossings = []
        latch = None
        previous = None
        for cell in entry["cells"]:
            if cell[0] == "latch":
                if latch:
                    problems.append(f"chain {chain}: two latches in a row, {latch[2]} and {cell[2]}")
                latch = cell
                continue
            if previous is not None:
                sender, receiver = previous[1], cell[1]
                if sender != receiver:
                    crossing = f"{sender}>{receiver}"
                    if receiver > sender + 1:
                        problems.append(f"chain {chain}: crossing {crossing} skips a group, after {previous[2]}")
                    needed = "low" if receiver == sender + 1 else "high"
                    if receiver > sender + 1:
                        pass
                    elif latch is None:
                        problems.append(f"chain {chain}: crossing {crossing} has no lockup latch, after {previous[2]}")
                    elif latch[1] != needed:
                        problems.append(f"chain {chain}: crossing {crossing} has a latch open while the sender's "
                                        f"clock is {latch[1]}, not {needed} ({latch[2]})")
                    crossings.append(f"{crossing}/{latch[1] if latch else 'none'}")
                elif latch:
                    problems.append(f"chain {chain}: latch {latch[2]} within group {sender}")
            latch = None
            previous = cell
        if entry["crossings"] is not None:
            stated = [word.rsplit("/", 1)[0] for word in entry["crossings"][1:]]
            count = int(entry["crossings"][0]) if entry["crossings"] else 0
            if count != len(crossings) or stated != crossings:
                problems.append(f"chain {chain}: stated crossings {' '.join(stated) or 'none'}, "
                                f"found {' '.join(crossings) or 'none'}")
        notes.append(f"chain {chain:2d}  group {group}  length {len(flops)}  "
                     f"crossings {' '.join(crossings) or 'none'}")

    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", help="chain report of the stitching step")
    parser.add_argument("--def", dest="def_file", help="placed DEF, whose chains are traced pin by pin")
    arguments = parser.parse_args()
    if not arguments.chains and not arguments.def_file:
        parser.error("give --chains, --def or both")

    problems = []
    notes = []
    reported = read_report(arguments.chains) if arguments.chains else None
    if reported is not None:
        check_chains(reported, problems, notes)
    if arguments.def_file:
        spare_notes = []
        traced, wire = chains_from_def(Design(arguments.def_file), problems, spare_notes)
        trace_notes = []
        lengths = check_chains(traced, problems, trace_notes)
        if reported is None:
            notes = trace_notes
        else:
            for entry, traced_entry in zip(sorted(reported, key=lambda e: e["chain"]), traced):
                if [cell[2] for cell in entry["cells"]] != [cell[2] for cell in traced_entry["cells"]]:
                    problems.append(f"chain {traced_entry['chain']}: the layout's order differs from the report")
        notes.append(f"traced {sum(lengths)} flip-flops, chain wire {wire / 1000.0:.0f} um between cells")
        notes += spare_notes

    for note in notes:
        print(f"      {note}")
    for problem in problems:
        print(f"FAIL  {problem}")
    passed = 0 if problems else 1
    print(f"{passed} passed, {1 - passed} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
