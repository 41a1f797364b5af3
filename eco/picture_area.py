"""Picture of the cells that an ECO added and removed, around the change.

Run with the Python that has the klayout module:
  python picture_area.py --start START.def --final FINAL.def --lef A.lef ... --png OUT.png
"""

import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                match = re.match(r"^\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def placements(path):
    cells = {}
    units = 1000.0
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="*", default=[],
                        help="patterns of the added cells; by default every cell new to the final DEF")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    start = placements(arguments.start)
    final = placements(arguments.final)
    added = {n for n in final if n not in start and not n.startswith("FILLER")}
    if arguments.cells:
        added = {n for n in added if any(fnmatch.fnmatchcase(n, p) for p in arguments.cells)}
    removed = {n for n in start if n not in final and not n.startswith("FILLER")}
    if not added:
        raise SystemExit("FAIL no added cell matches " + " ".join(arguments.cells))

    def box(cell):
        master, x, y = cell
        width, height = sizes.get(master, (0.0, 0.0))
        return x, y, x + width, y + height

    changed = [box(final[n]) for n in added] + [box(start[n]) for n in removed]
    x0 = min(b[0] for b in changed) - arguments.margin
    y0 = min(b[1] for b in changed) - arguments.margin
    x1 = max(b[2] for b in changed) + arguments.margin
    y1 = max(b[3] for b in changed) + arguments.margin

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("area")
    kept_layer = layout.layer(1, 0)
    block_layer = layout.layer(2, 0)
    added_layer = layout.layer(3, 0)
    removed_layer = layout.layer(4, 0)
    frame_layer = layout.layer(5, 0)

    def insert(layer, corners):
        left, bottom, right, top_edge = corners
        if right < x0 or left > x1 or top_edge < y0 or bottom > y1:
            return
        top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))

    for name, cell in final.items():
        if name in added or name.startswith("FILLER"):
            continue
        master = cell[0]
        insert(block_layer if master.startswith("RM_") else kept_layer, box(cell))
    for name in removed:
        insert(removed_layer, box(start[name]))
    for name in added:
        insert(added_layer, box(final[name]))
    top.shapes(frame_layer).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.clear_layers()
    for layer, color, pattern in ((kept_layer, 0xc8c8c8, 1), (block_layer, 0x6a8fd0, 1),
                                  (removed_layer, 0xe0a000, 0), (added_layer, 0xd02020, 0),
                                  (frame_layer, 0x000000, 1)):
        properties = lay.LayerProperties()
        properties.source = f"{layer + 1}/0"
        properties.source_layer_index = layer
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 1200
    height = int(width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.png, width, height)
    print(f"picture: {len(added)} added and {len(removed)} removed cells in "
          f"{x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {arguments.png}")


if __name__ == "__main__":
    main()
