#!/usr/bin/env python3
"""Markers of the kit's DRC reports, counted by rule and by the cell that they lie in."""

import argparse
import bisect
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_instances(path, sizes):
    """Placed instances as (x0, y0, x1, y1, master, name), in um."""
    instances = []
    units = 1000.0
    orient_swap = {"E", "W", "FE", "FW"}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    continue
                width, height = sizes[master]
                if orient in orient_swap:
                    width, height = height, width
                x0 = int(x) / units
                y0 = int(y) / units
                instances.append((x0, y0, x0 + width, y0 + height, master, name))
    return instances


class Locator:
    """Finds the instance under a point, by a sort on x and a scan of wide enough boxes."""

    def __init__(self, instances):
        self.instances = sorted(instances)
        self.starts = [box[0] for box in self.instances]
        self.widest = max((box[2] - box[0] for box in self.instances), default=0.0)

    def find(self, x, y):
        last = bisect.bisect_right(self.starts, x)
        first = bisect.bisect_left(self.starts, x - self.widest)
        found = None
        for box in self.instances[first:last]:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                # The smallest box wins, so a cell beside a macro's halo is named.
                if found is None or (box[2] - box[0]) * (box[3] - box[1]) < (found[2] - found[0]) * (found[3] - found[1]):
                    found = box
        return found


def first_point(value):
    numbers = re.findall(r"-?\d+(?:\.\d+)?", value)
    if len(numbers) < 2:
        return None
    return float(numbers[0]), float(numbers[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder of the DRC run's .lyrdb files")
    parser.add_argument("--top", default="ijroc")
    parser.add_argument("--def", dest="design", help="placed DEF, to name the cell under a top-level marker")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the masters' sizes")
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.reports, "*.lyrdb")))
    if not paths:
        print(f"FAIL  no .lyrdb report in {arguments.reports}")
        return 1

    locator = None
    if arguments.design:
        sizes = lef_sizes(arguments.lef)
        if not sizes:
            print("FAIL  no LEF size read, so top-level markers cannot be placed in a cell")
            return 1
        locator = Locator(def_instances(arguments.design, sizes))

    counts = collections.Counter()
    total = 0
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            print(f"FAIL  {os.path.basename(path)} is not a complete report: {error}")
            return 1
        items = root.find("items")
        if items is None:
            continue
        for item in items:
            rule = (item.findtext("category") or "").strip("'")
            cell = re.sub(r"\$\d+(:\S+)?$", "", item.findtext("cell") or "")
            if cell == arguments.top:
                where = "top level"
                if locator:
                    value = item.find("values/value")
                    point = first_point(value.text) if value is not None and value.text else None
                    box = locator.find(*point) if point else None
                    where = f"top level, over {box[4]}" if box else "top level, over no cell"
            else:
                where = f"inside {cell}"
            counts[(rule, where)] += 1
            total += 1

    print(f"{len(paths)} reports, {total} markers")
    for (rule, where), count in sorted(counts.items(), key=lambda entry: (-entry[1], entry[0])):
        print(f"{count:8d}  {rule:24s} {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
