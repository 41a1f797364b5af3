#!/usr/bin/env python3
"""Spacing of wide TopMetal2 lines that run side by side (the kit's rule TM2.bR), on a GDS or a DEF."""

import argparse
import re
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
GDS_LAYER = (134, 0)
DEF_LAYER = "TopMetal2"


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    index = layout.find_layer(*GDS_LAYER)
    if index is None:
        raise ValueError(f"{path} has no layer {GDS_LAYER[0]}/{GDS_LAYER[1]}")
    # The region is filled while the layout is alive, since it only refers to the shapes until then.
    region = db.Region()
    region.insert(tops[0].begin_shapes_rec(index))
    return region, layout.dbu


def read_def(path):
    """TopMetal2 of the special nets and of the pins, in database units of the DEF."""
    region = db.Region()
    dbu = None
    section = None
    pin_shape = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = 1.0 / float(words[3])
        elif words[0] in ("SPECIALNETS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "SPECIALNETS":
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                add_special_net(region, statement)
                statement = ""
        elif section == "PINS":
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pin_shape = match.groups()
            match = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match and pin_shape:
                layer, left, bottom, right, top = pin_shape
                if layer == DEF_LAYER:
                    if match.group(4) not in ("N", "S", "FN", "FS"):
                        left, bottom, right, top = bottom, left, top, right
                    x, y = int(match.group(2)), int(match.group(3))
                    region.insert(db.Box(x + int(left), y + int(bottom), x + int(right), y + int(top)))
                pin_shape = None
    if dbu is None:
        raise ValueError(f"{path} has no UNITS line")
    return region, dbu


def add_special_net(region, statement):
    # Each wire is a path of one width, extended by half its width at both ends.
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        words = part.split()
        if len(words) < 2 or words[0] != DEF_LAYER:
            continue
        width = int(words[1])
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part):
            last_x, last_y = points[-1] if points else (0, 0)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        if len(points) >= 2:
            region.insert(db.Path([db.Point(x, y) for x, y in points], width, width // 2, width // 2).polygon())
    for layer, left, bottom, right, top in re.findall(
            r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        if layer == DEF_LAYER:
            region.insert(db.Box(int(left), int(bottom), int(right), int(top)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS or DEF")
    parser.add_argument("--report", help="violations, one a line")
    arguments = parser.parse_args()

    try:
        if arguments.layout.lower().endswith((".def", ".def.gz")):
            region, dbu = read_def(arguments.layout)
            source = "the special nets and pins of the DEF"
        else:
            region, dbu = read_gds(arguments.layout)
            source = "all of the GDS"
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL  cannot read {arguments.layout}: {error}")
        print("0 passed, 1 failed")
        return 1

    region.merge()
    if region.is_empty():
        print(f"FAIL  no TopMetal2 in {arguments.layout}")
        print("0 passed, 1 failed")
        return 1

    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu)
    half_wide = round(WIDE_UM / 2 / dbu)

    # Wide parts survive an opening by half the width limit, so a line of exactly 5 um is not wide.
    wide = region.sized(-half_wide).sized(half_wide) & region
    close = region.space_check(space, False, db.Metrics.Projection, None, run + 1, None)

    # Pairs whose run lies along a wide part
    wide_edges_zone = wide.sized(1)
    violations = []
    for pair in close.each():
        for edge in (pair.first, pair.second):
            along_wide = db.Edges([edge]) & wide_edges_zone
            if along_wide.length() > run:
                violations.append(pair)
                break

    widths = sorted({round(min(box.width(), box.height()) * dbu, 2) for box in
                     (polygon.bbox() for polygon in region.each()) if min(box.width(), box.height()) > 0})
    print(f"{region.count()} TopMetal2 shapes from {source}; narrowest extents {widths[:6]} um")
    print(f"{wide.count()} wide parts (over {WIDE_UM} um); {close.count()} pairs of any width closer than {SPACE_UM} um "
          f"for over {RUN_UM} um")

    if arguments.report:
        with open(arguments.report, "w") as report:
            for pair in violations:
                box = pair.bbox()
                report.write(f"{pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                             f"({box.right * dbu:.2f}, {box.top * dbu:.2f})\n")

    for pair in violations[:10]:
        box = pair.bbox()
        print(f"FAIL  {pair.distance() * dbu:.3f} um between wide TopMetal2 lines over "
              f"{max(box.width(), box.height()) * dbu:.1f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
    if violations:
        print(f"FAIL  {len(violations)} pairs where a line wider than {WIDE_UM} um runs within {SPACE_UM} um "
              f"of another for over {RUN_UM} um")
        print("0 passed, 1 failed")
        return 1

    print(f"ok    no line wider than {WIDE_UM} um within {SPACE_UM} um of another over more than {RUN_UM} um")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
