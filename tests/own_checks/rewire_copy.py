#!/usr/bin/env python3
"""Copy of a flat netlist in which copy 1 of a voted bit reads a net of copy 0's next-state logic."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
import check_independence as independence  # noqa: E402


def net_text(name, text):
    return f"\\{name} " if f"\\{name} " in text else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--group", default="CONTROL")
    parser.add_argument("--bit", type=int, default=0)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    types = independence.read_liberty(independence.default_liberty())
    design = independence.read_design(arguments.netlist, "ijroc", types)
    groups, _ = independence.find_registers(design)
    found = {name: copies for name, _, _, copies in groups}
    copies = found[arguments.group][arguments.bit]

    # Last cell before each copy's register
    drivers = []
    for copy in (0, 1):
        register = copies[copy][0]
        net = design.cell_pins[register]["D"][0]
        drivers.append(design.driver[net][0])
    first, second = drivers
    if design.cell_types[first] is not design.cell_types[second]:
        sys.exit("rewire_copy: the copies end in different cells")

    # An input that differs between the copies, preferably one from copy 0's voter
    registers = {cells[0] for bits in found[arguments.group].values() for cells in bits.values()}
    reach = independence.GroupReach(design, registers)
    kind = design.cell_types[second]
    candidates = []
    for pin in kind.inputs:
        own = design.cell_pins[second][pin][0]
        other = design.cell_pins[first][pin][0]
        source = design.driver.get(other)
        if own != other and source and not design.cell_types[source[0]].sequential:
            candidates.append((not reach(source[0]), pin, own, other))
    if not candidates:
        sys.exit("rewire_copy: no input of copy 1's last cell can take copy 0's net")
    _, pin, own, other = min(candidates)

    # Edit the instance of copy 1's cell
    name = design.cell_names[second]
    instance = re.compile(r"^\s*%s\s+%s\s*\(" % (kind.name, re.escape(net_text(name, text))), re.M)
    match = instance.search(text)
    if match is None:
        sys.exit(f"rewire_copy: cannot find {name} in the text")
    start = match.start()
    end = text.find(";", start)
    statement = text[start:end]
    connection = re.compile(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(net_text(own, text).strip())))
    replacement = f".{pin}({net_text(other, text)})"
    edited, count = connection.subn(lambda match: replacement, statement)
    if count != 1:
        sys.exit(f"rewire_copy: cannot find pin {pin} of {name} in the text")
    open(arguments.output, "w").write(text[:start] + edited + text[end:])
    print(f"{name} pin {pin}: {own} replaced by {other} of {design.cell_names[first]}")


if __name__ == "__main__":
    main()
