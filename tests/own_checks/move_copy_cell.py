#!/usr/bin/env python3
"""Copy of a DEF with copy 1's register of a voted bit placed beside copy 0's."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
import check_separation as separation  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output")
    parser.add_argument("--cones", required=True)
    parser.add_argument("--group", default="CONTROL")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--gap", type=float, default=2.0, help="um between the two registers")
    arguments = parser.parse_args()

    report = json.load(open(arguments.cones))
    group = next(group for group in report["groups"] if group["name"] == arguments.group)
    copies = group["bits"][arguments.bit]["copies"]
    anchor, moved = copies[0]["register"], copies[1]["register"]

    lines = open(arguments.def_file).read().split("\n")
    units = 1000
    placed = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if "PLACED" in words and words[0] == "-" and words[1].replace("\\", "") in (anchor, moved):
            placed[words[1].replace("\\", "")] = number
    if len(placed) != 2:
        sys.exit(f"move_copy_cell: {anchor} or {moved} is not in the DEF")

    # Beside the anchor, in its row, by the anchor's width plus the gap
    anchor_line = lines[placed[anchor]]
    x, y = map(int, re.search(r"\( (-?\d+) (-?\d+) \)", anchor_line).groups())
    sizes = separation.read_lef(separation.default_lef())
    width = int(round(sizes[anchor_line.split()[2]][0] * units))
    target = f"( {x + width + int(arguments.gap * units)} {y} )"
    line = lines[placed[moved]]
    lines[placed[moved]] = re.sub(r"\( -?\d+ -?\d+ \)", target, line, count=1)
    open(arguments.output, "w").write("\n".join(lines))
    print(f"{moved} placed at {target}, beside {anchor}")


if __name__ == "__main__":
    main()
