#!/usr/bin/env python3
"""Standard-cell count of the synthesized and the final ijroc against the planned 31,000."""

import argparse
import re
import sys

PLANNED = 31000
CEILING = 62000
NOT_COUNTED = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_", "RM_IHPSG13_", "sg13g2_fill", "sg13g2_decap")


def masters_of_netlist(path):
    """Leaf cells of the top module, with every submodule expanded where the netlist keeps hierarchy."""
    modules = {}
    name = None
    for line in open(path):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            name = match.group(1)
            modules[name] = []
            continue
        if re.match(r"\s*endmodule", line):
            name = None
            continue
        match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*\)\s*)?(\\\S+|\w+)\s*\(", line)
        if name and match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign"):
            modules[name].append(match.group(1))
    used = {master for masters in modules.values() for master in masters}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top modules: {' '.join(tops[:5])}")

    expanded = {}

    def leaves(module):
        if module not in expanded:
            cells = []
            for master in modules[module]:
                cells.extend(leaves(master) if master in modules else [master])
            expanded[module] = cells
        return expanded[module]

    return leaves(tops[0])


def masters_of_def(path):
    masters = []
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[:1] == ["-"] and len(words) > 2:
            masters.append(words[2])
    return masters


def count(label, path):
    reader = masters_of_def if path.lower().endswith(".def") else masters_of_netlist
    masters = reader(path)
    cells = sum(1 for master in masters if master.startswith("sg13g2_") and not master.startswith(NOT_COUNTED))
    macros = sum(1 for master in masters if master.startswith("RM_IHPSG13_"))
    pads = sum(1 for master in masters if master.startswith("sg13g2_IOPad"))
    print(f"{label}: {cells} standard cells ({cells / PLANNED:.3f} of the planned {PLANNED}), "
          f"{macros} macros, {pads} pads, in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist or DEF")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for label, path in (("synthesized", arguments.synth), ("final", arguments.final)):
        try:
            cells = count(label, path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {label}: {error}")
            failed += 1
            continue
        if 0 < cells <= CEILING:
            print(f"ok    {label}: {cells} within the ceiling of {CEILING}")
            passed += 1
        else:
            print(f"FAIL  {label}: {cells} cells, ceiling {CEILING}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
