#!/usr/bin/env python3
"""Check the least distance between the cells of different copies of every voter group."""

import argparse
import itertools
import json
import math
import os
import sys
import time

TILE_CELLS = 32


def default_lef():
    return [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]


# Cell sizes
def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


# Placed components
def read_def(path):
    units = 1000.0
    components = {}
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if statement[0] == "-":
            name, master = statement[1].replace("\\", ""), statement[2]
            place = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in statement:
                    at = statement.index(keyword)
                    place = (int(statement[at + 2]) / units, int(statement[at + 3]) / units,
                             statement[at + 5])
            components[name] = (master, place)
        statement = []
    return components


def box(master, place, sizes):
    width, height = sizes[master]
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def tiles(cells):
    """Split (box, name) pairs into compact tiles, each with its bounding box."""
    cells = sorted(cells, key=lambda cell: cell[0][0])
    columns = max(1, round(math.sqrt(len(cells) / TILE_CELLS)))
    height = math.ceil(len(cells) / columns)
    result = []
    for start in range(0, len(cells), height):
        column = sorted(cells[start:start + height], key=lambda cell: cell[0][1])
        for first in range(0, len(column), TILE_CELLS):
            members = column[first:first + TILE_CELLS]
            bound = (min(cell[0][0] for cell in members), min(cell[0][1] for cell in members),
                     max(cell[0][2] for cell in members), max(cell[0][3] for cell in members))
            result.append((bound, members))
    return result


def least_gap(first_cells, second_cells):
    pairs = [(gap(first[0], second[0]), first, second)
             for first in tiles(first_cells) for second in tiles(second_cells)]
    pairs.sort(key=lambda pair: pair[0])
    best = (math.inf, None, None)
    for bound, first, second in pairs:
        if bound >= best[0]:
            break
        for one in first[1]:
            for other in second[1]:
                distance = gap(one[0], other[0])
                if distance < best[0]:
                    best = (distance, one[1], other[1])
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--cones", required=True, help="cone file of the same netlist")
    parser.add_argument("--distance", type=float, default=40.0, help="least distance in um")
    parser.add_argument("--lef", action="append", default=None)
    arguments = parser.parse_args()
    started = time.time()

    try:
        sizes = read_lef(arguments.lef or default_lef())
        components = read_def(arguments.def_file)
        report = json.load(open(arguments.cones))
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print("SEPARATION FAIL")
        return 1
    print(f"{arguments.def_file}: {len(components)} components, cones of {report.get('netlist')}")

    # Groups held in one copy instance (CONTROL, TIMEOUT and ECC_INJECT) are one unit: a cell
    # belongs to a copy for all of them, and a cell that two copies' cones hold in different
    # groups belongs to none, since one fault in it reaches one copy of each group. Spares that
    # a metal-only change gave to a copy stay with it, as the instance's cells do.
    units = []
    for group in report["groups"]:
        instance = {cell for owned in group["owners"].values() for cell, owner in owned.items()
                    if owner["reason"] == "instance"}
        for unit in units:
            if unit["instance"] & instance:
                unit["groups"].append(group)
                unit["instance"] |= instance
                break
        else:
            units.append({"groups": [group], "instance": instance})
    for unit in units:
        merged = {copy: {} for copy in ("0", "1", "2")}
        cones = {copy: set() for copy in merged}
        for group in unit["groups"]:
            for copy in merged:
                for cell, owner in group["owners"][copy].items():
                    merged[copy].setdefault(cell, owner)
            for bit in group["bits"]:
                for number, copy in enumerate(bit["copies"]):
                    cones[str(number)].update(copy["cells"], copy["clock_path"])
        for copy in merged:
            others = set().union(*(set(merged[other]) | cones[other] for other in merged if other != copy))
            merged[copy] = {cell: owner for cell, owner in merged[copy].items()
                            if cell not in others or owner["reason"] in ("instance", "role")}
        for group in unit["groups"]:
            group["owners"] = merged

    failures = []
    rows = []
    for group in report["groups"]:
        name = f"{group['index']} {group['name']}"

        # Every cell of the cone file
        listed = set()
        for bit in group["bits"]:
            for copy in bit["copies"]:
                listed.add(copy["register"])
                listed.update(copy["cells"], copy["clock_path"])
        for owned in group["owners"].values():
            listed.update(owned)
        missing = sorted(cell for cell in listed if components.get(cell, (None, None))[1] is None)
        if missing:
            failures.append(f"FAIL  {name}: {len(missing)} of {len(listed)} cells of the cone file are not "
                            f"placed in the DEF, such as {', '.join(missing[:3])}")
        if not group["bits"]:
            failures.append(f"FAIL  {name}: no registers in the cone file")
            rows.append((name, None, None))
            continue

        # Owned cells by copy
        copies = []
        for copy in ("0", "1", "2"):
            cells = []
            for cell in group["owners"][copy]:
                master, place = components.get(cell, (None, None))
                if place is None:
                    continue
                if master not in sizes:
                    failures.append(f"FAIL  {name}: no size for {cell} ({master}) in the LEF files")
                    continue
                reason = group["owners"][copy][cell]["reason"]
                cells.append((box(master, place, sizes), f"{copy}:{cell} ({reason})"))
            copies.append(cells)

        best = (math.inf, None, None)
        for first, second in itertools.combinations(range(3), 2):
            if copies[first] and copies[second]:
                distance, one, other = least_gap(copies[first], copies[second])
                if distance < best[0]:
                    best = (distance, one, other)
        if any(not cells for cells in copies):
            failures.append(f"FAIL  {name}: a copy owns no placed cell")
        elif best[0] < arguments.distance:
            failures.append(f"FAIL  {name}: {best[0]:.2f} um between {best[1]} and {best[2]}, "
                            f"least {arguments.distance:g} um")
        rows.append((name, [len(cells) for cells in copies], best))

    # Summary
    print()
    print(f"{'group':<14} {'copy 0':>7} {'copy 1':>7} {'copy 2':>7} {'least um':>9}  closest cells")
    for name, counts, best in rows:
        if counts is None:
            print(f"{name:<14}  no registers")
            continue
        pair = f"{best[1]} and {best[2]}" if best[1] else "-"
        print(f"{name:<14} {counts[0]:>7} {counts[1]:>7} {counts[2]:>7} {best[0]:>9.2f}  {pair}")
    print()
    for line in failures:
        print(line)
    print(f"{time.time() - started:.1f} s")
    print("SEPARATION FAIL" if failures else "SEPARATION PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
