#!/usr/bin/env python3
"""Core power of a sign-off run by class and by unit, from its per-instance power table."""

import argparse
import collections
import json
import os
import re
import sys

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PAD_CELL = "sg13g2_IOPad"
MACRO_CELL = "RM_IHPSG13_"
TOLERANCE_MW = 0.01

CLASSES = [
    ("clock_buffers", "clock buffers, inverters and delay cells"),
    ("clock_muxes", "clock muxes"),
    ("clock_gates", "clock gates"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data"),
    ("logic", "combinational logic"),
    ("physical", "fill, antenna and other cells without outputs"),
    ("sram", "SRAMs"),
]
CLOCK_CLASSES = ("clock_buffers", "clock_muxes", "clock_gates")
REGISTER_CLASSES = ("register_clock", "register_data")

LANE_PARTS = ("receiver", "fifo", "assembler", "readout", "selector", "packer")
UNITS = [
    (r"u_core\.g_lane\[(\d+)\]\.u_lane\.u_(receiver|fifo|assembler|readout|selector|packer)\.", "lane {1}"),
    (r"u_core\.g_lane\[(\d+)\]\.u_lane\.", "lane glue"),
    (r"u_core\.g_lane\[(\d+)\]\.u_bank_controller\.", "bank controllers"),
    (r"u_core\.g_lane\[(\d+)\]\.u_enable_sync\.", "lane enable synchronizers"),
    (r"u_core\.u_frame_table\.", "frame table"),
    (r"u_core\.u_output_framer\.", "output framer"),
    (r"u_core\.u_output_link\.", "output link"),
    (r"u_core\.u_config_registers\.", "config registers"),
    (r"u_core\.u_spi_slave\.", "SPI"),
    (r"u_core\.u_bist_controller\.", "BIST controller"),
    (r"u_core\.u_clock_reset\.", "clock and reset"),
    (r"u_core\.[^.]+$", "core glue"),
    (r"u_pad_\w+\.", "pad wrappers"),
    (r"scan_", "scan lockups and output muxes"),
]
UNITS = [(re.compile(pattern), label) for pattern, label in UNITS]
CLOCK_TREE = "clock tree"
NO_UNIT = "no unit in the name"
PHYSICAL = "cells without outputs"


def read_liberty(path):
    """Output pins, registers and clock gates among the cells of a Liberty file."""
    outputs = collections.defaultdict(set)
    registers = set()
    gates = set()
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch)\s*\(", line):
                registers.add(cell)
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                gates.add(cell)
            elif pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    if not outputs:
        raise ValueError(f"{path} has no cells")
    return outputs, registers - gates, gates


def read_instances(path):
    """Rows of the per-instance power table, in watts; a line that does not parse is an error."""
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise ValueError(f"{path}:{number}: expected {len(COLUMNS)} fields: {line.strip()}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise ValueError(f"{path}:{number}: not a number: {line.strip()}") from None
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise ValueError(f"{path}:{number}: the three parts do not add up to total_w")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    return rows


def read_def_nets(path):
    """Components and the connections of every net of a DEF, with the nets marked USE CLOCK."""
    components = {}
    nets = {}
    clock_nets = set()
    section = None
    head = None
    name = None
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
                continue

            # Connections come before the first option, and a net ends at its semicolon
            if line.lstrip().startswith("- "):
                match = re.match(r"\s*-\s+(\S+)(.*)", line, re.DOTALL)
                name = match.group(1).replace("\\", "")
                head = match.group(2)
                nets[name] = []
            elif head is not None and not line.lstrip().startswith("+"):
                head += line
            elif name is None:
                raise ValueError(f"{path}: cannot read net line: {line.strip()[:80]}")
            if head is not None and (line.lstrip().startswith("+") or " + " in line or ";" in line):
                connections = re.split(r"(?:^|\s)\+\s|;", head, maxsplit=1)[0]
                nets[name] = [(instance.replace("\\", ""), pin)
                              for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
                head = None
            if "+ USE CLOCK" in line:
                clock_nets.add(name)
    if not components or not nets:
        raise ValueError(f"{path} has no components or no nets")
    return components, nets, clock_nets


def unit_of(name):
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups()), match.group(0).rstrip(".")
    return None, None


def mangled(prefix):
    return re.sub(r"[.\[\]]", "_", prefix)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off configuration")
    parser.add_argument("--report", help="report.json of the same run (default: beside the power folder)")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that the power was computed on")
    parser.add_argument("--liberty", default=LIBERTY)
    arguments = parser.parse_args()
    report_path = arguments.report or os.path.join(os.path.dirname(os.path.abspath(arguments.instances)), "..",
                                                   "report.json")

    try:
        outputs, register_cells, gate_cells = read_liberty(arguments.liberty)
        rows = read_instances(arguments.instances)
        components, nets, clock_nets = read_def_nets(arguments.def_file)
        with open(report_path) as report_file:
            figures = json.load(report_file)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1

    # Layout and table must be the same design
    names = {row[0] for row in rows}
    if names != set(components):
        print(f"FAIL  the DEF and the power table differ: {len(names - set(components))} instances only in the "
              f"table, {len(set(components) - names)} only in the DEF")
        return 1

    # Net drivers
    driver = {}
    inputs = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin in outputs.get(components.get(instance), ()):
                driver[net] = instance
            elif instance != "PIN":
                inputs[instance].append(net)
        if net not in driver:
            # Macros and pads are not in the cell library: their pin drives a net that no cell drives
            others = [instance for instance, _ in connections
                      if instance != "PIN" and components.get(instance) not in outputs]
            if len(others) == 1:
                driver[net] = others[0]
    clock_drivers = {driver[net] for net in clock_nets if net in driver}

    # Class of every instance
    power = collections.defaultdict(float)
    cells = collections.Counter()
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_lane = collections.defaultdict(float)
    unit_of_instance = {}
    unnamed = {}
    pads_mw = 0.0
    pad_cells = 0
    for name, cell, internal, switching, leakage, total in rows:
        if cell.startswith(PAD_CELL):
            pads_mw += total * 1e3
            pad_cells += 1
            continue
        if cell.startswith(MACRO_CELL):
            parts = {"sram": total}
        elif cell in register_cells:
            # Leakage of a register is a few nanowatts and goes with its clock pin
            parts = {"register_clock": internal + leakage, "register_data": switching}
        elif name in clock_drivers and cell in gate_cells:
            parts = {"clock_gates": total}
        elif name in clock_drivers and "mux" in cell:
            parts = {"clock_muxes": total}
        elif name in clock_drivers:
            parts = {"clock_buffers": total}
        elif not outputs.get(cell):
            parts = {"physical": total}
        else:
            parts = {"logic": total}
        for part, watts in parts.items():
            power[part] += watts * 1e3
            cells[part] += 1

        # Unit by name
        unit, prefix = unit_of(name)
        if unit is None and name in clock_drivers:
            unit = CLOCK_TREE
        elif unit is None and not outputs.get(cell):
            unit = PHYSICAL
        elif unit is None:
            unit = NO_UNIT
        unit_of_instance[name] = unit
        if unit in (CLOCK_TREE, NO_UNIT):
            unnamed[name] = total * 1e3
        for part, watts in parts.items():
            by_unit[unit][part] += watts * 1e3
        if prefix and prefix.startswith("u_core.g_lane[") and ".u_lane" in prefix:
            by_lane[prefix.split(".")[1]] += total * 1e3

    # Clock tree cells named after a unit's net
    prefixes = set()
    for name in unit_of_instance:
        unit, prefix = unit_of(name)
        if unit and unit != "core glue" and prefix.startswith("u_core."):
            prefixes.add(prefix)
    names_by_length = sorted(((mangled(prefix), prefix) for prefix in prefixes), key=lambda pair: -len(pair[0]))
    for name in list(unnamed):
        if unit_of_instance[name] != CLOCK_TREE:
            continue
        for short, prefix in names_by_length:
            if f"_{short}_" in name:
                unit, _ = unit_of(prefix + ".")
                moved = by_unit[CLOCK_TREE]
                cell = components[name]
                part = "clock_gates" if cell in gate_cells else "clock_muxes" if "mux" in cell else "clock_buffers"
                watts = unnamed.pop(name)
                moved[part] -= watts
                by_unit[unit][part] += watts
                unit_of_instance[name] = unit
                if prefix.startswith("u_core.g_lane[") and ".u_lane" in prefix:
                    by_lane[prefix.split(".")[1]] += watts
                break

    # Shares of the unnamed cells
    # A clock tree cell is shared by the units of the registers, macros and named clock cells
    # below it, in proportion to their number. A repair buffer without a unit goes to the
    # unit that drives its input.
    below_cache = {}

    def units_below(instance, seen):
        if instance in below_cache:
            return below_cache[instance]
        counts = collections.Counter()
        seen.add(instance)
        for net in nets_driven.get(instance, ()):
            for sink, pin in nets[net]:
                if sink == "PIN" or sink == instance or pin in outputs.get(components.get(sink), ()):
                    continue
                if unit_of_instance.get(sink) == CLOCK_TREE and sink not in seen:
                    counts.update(units_below(sink, seen))
                elif unit_of_instance.get(sink) not in (CLOCK_TREE, NO_UNIT, PHYSICAL, None):
                    counts[unit_of_instance[sink]] += 1
        below_cache[instance] = counts
        return counts

    nets_driven = collections.defaultdict(list)
    for net, instance in driver.items():
        nets_driven[instance].append(net)
    owner_cache = {}

    def owner(instance, depth=0):
        if instance in owner_cache:
            return owner_cache[instance]
        unit = unit_of_instance.get(instance)
        if unit not in (NO_UNIT, None):
            result = unit
        elif unit is None or depth > 50:
            result = None
        else:
            result = None
            for net in inputs.get(instance, ()):
                if net in driver and driver[net] != instance:
                    result = owner(driver[net], depth + 1)
                    if result:
                        break
        owner_cache[instance] = result
        return result

    shares = collections.defaultdict(float)
    unshared = collections.defaultdict(float)
    for name, watts in unnamed.items():
        if unit_of_instance[name] == CLOCK_TREE:
            counts = units_below(name, set())
            total_count = sum(counts.values())
            if total_count:
                for unit, count in counts.items():
                    shares[unit] += watts * count / total_count
            else:
                unshared[CLOCK_TREE] += watts
        else:
            unit = owner(name)
            if unit and unit not in (CLOCK_TREE, PHYSICAL):
                shares[unit] += watts
            else:
                unshared[NO_UNIT] += watts

    # Class table
    core_mw = sum(power.values())
    print(f"Core power by class, {arguments.instances}")
    print(f"{'class':46} {'cells':>7} {'mW':>8} {'core %':>7}")
    for key, label in CLASSES:
        print(f"{label:46} {cells[key]:7d} {power[key]:8.2f} {100 * power[key] / core_mw:7.1f}")
    core_cells = sum(cells.values()) - cells["register_data"]
    print(f"{'core':46} {core_cells:7d} {core_mw:8.2f} {100.0:7.1f}")
    print(f"{'pads (not in the core)':46} {pad_cells:7d} {pads_mw:8.2f}")
    print()

    # Unit table
    order = [f"lane {part}" for part in LANE_PARTS] + ["lane glue", "bank controllers", "lane enable synchronizers",
                                                       "frame table", "output framer", "output link", "config registers",
                                                       "SPI", "BIST controller", "clock and reset", "core glue",
                                                       "pad wrappers", "scan lockups and output muxes", CLOCK_TREE,
                                                       NO_UNIT, PHYSICAL]
    missing = set(by_unit) - set(order)
    if missing:
        print(f"FAIL  units without a place in the table: {' '.join(sorted(missing))}")
        return 1
    print("Core power by unit in mW (lane units summed over the four lanes; shares of the clock tree and of repair "
          "buffers without a unit added in the last column)")
    print(f"{'unit':30} {'clock':>7} {'reg clk':>7} {'reg dat':>7} {'logic':>7} {'SRAM':>7} {'total':>7} "
          f"{'shared':>7}")
    unit_sum = 0.0
    shared_sum = 0.0
    for unit in order:
        parts = by_unit.get(unit, {})
        clock = sum(parts.get(key, 0.0) for key in CLOCK_CLASSES)
        total = sum(parts.values())
        if unit in (CLOCK_TREE, NO_UNIT):
            with_shares = unshared.get(unit, 0.0)
        else:
            with_shares = total + shares.get(unit, 0.0)
        unit_sum += total
        shared_sum += with_shares
        print(f"{unit:30} {clock:7.3f} {parts.get('register_clock', 0.0):7.3f} "
              f"{parts.get('register_data', 0.0):7.3f} {parts.get('logic', 0.0):7.3f} {parts.get('sram', 0.0):7.3f} "
              f"{total:7.3f} {with_shares:7.3f}")
    print(f"{'core':30} {'':7} {'':7} {'':7} {'':7} {'':7} {unit_sum:7.3f} {shared_sum:7.3f}")
    print()
    print("Lanes in mW: " + ", ".join(f"{lane.replace('g_lane', 'lane ').replace('[', '').replace(']', '')} "
                                       f"{watts:.3f}" for lane, watts in sorted(by_lane.items())))
    print()

    # Checks against the report
    clock_mw = sum(power[key] for key in CLOCK_CLASSES)
    register_mw = sum(power[key] for key in REGISTER_CLASSES)
    checks = [
        ("clock", clock_mw, "clock_power_mw"),
        ("sequential", register_mw, "sequential_power_mw"),
        ("combinational", power["logic"] + power["physical"], "combinational_power_mw"),
        ("macro", power["sram"], "macro_power_mw"),
        ("pad", pads_mw, "pad_power_mw"),
        ("total", core_mw + pads_mw, "power_mw"),
    ]
    failed = 0
    for label, measured, key in checks:
        if key not in figures:
            print(f"FAIL  {label}: the report has no {key}")
            failed += 1
            continue
        difference = measured - figures[key]
        verdict = "pass" if abs(difference) <= TOLERANCE_MW else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {label:14} {measured:8.3f} mW against {key} {figures[key]:8.3f} ({difference:+.4f})")
    for label, measured, expected in [("units", unit_sum, core_mw), ("units with shares", shared_sum, core_mw)]:
        difference = measured - expected
        verdict = "pass" if abs(difference) <= TOLERANCE_MW else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {label:14} {measured:8.3f} mW against the core {expected:8.3f} ({difference:+.4f})")
    print(f"core power {core_mw:.2f} mW = power_mw {figures.get('power_mw', 0.0):.2f} - pad_power_mw "
          f"{figures.get('pad_power_mw', 0.0):.2f}")
    print(f"{len(checks) + 2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
