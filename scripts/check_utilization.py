#!/usr/bin/env python3
"""Core utilization of a placed or routed ijroc DEF: standard cells and macros over the core."""

import argparse
import os
import sys

from check_floorplan import BANK_MASTER, PLATFORM, SRAM_LEF, TABLE_MASTER, read_def, read_lef_macros

# The core is fixed from the first full pass, so the figure moves only with cell area. Three
# points are 0.118 mm2, about 15% of the standard cells' 0.79 mm2, which leaves room for the
# clock tree, hold buffers and antenna diodes yet to come, and catches a lost or doubled block.
TARGET_PCT = 53.0
TOLERANCE_PCT = 3.0
PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(SRAM_LEF, f"{master}.lef") for master in (BANK_MASTER, TABLE_MASTER)]
    try:
        macros = read_lef_macros(lefs)
        design = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  cannot read the layout: {error}")
        print("0 passed, 1 failed")
        return 1
    if not design["rows"] or "dbu" not in design:
        print(f"FAIL  {arguments.def_file} has no rows")
        print("0 passed, 1 failed")
        return 1

    # Core from the rows
    dbu = design["dbu"]
    row_height = macros["sg13g2_inv_1"]["size"][1]
    left = min(row[0] for row in design["rows"]) / dbu
    bottom = min(row[1] for row in design["rows"]) / dbu
    top = max(row[1] for row in design["rows"]) / dbu + row_height
    right = max(row[2] for row in design["rows"]) / dbu
    core_area = (right - left) * (top - bottom)

    # Cells and macros
    cell_area = 0.0
    cell_count = 0
    spare_area = 0.0
    spare_count = 0
    macro_area = 0.0
    macro_count = 0
    unknown = set()
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        width, height = master["size"]
        if master["class"] == "CORE" and not component["master"].startswith(PHYSICAL_ONLY):
            cell_area += width * height
            cell_count += 1
            if name.startswith("spare_c"):
                spare_area += width * height
                spare_count += 1
        elif master["class"] == "BLOCK":
            macro_area += width * height
            macro_count += 1
    if unknown:
        print(f"FAIL  no LEF for {', '.join(sorted(unknown))}")
        print("0 passed, 1 failed")
        return 1

    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"core {right - left:.2f} x {top - bottom:.2f} um = {core_area / 1e6:.4f} mm2")
    print(f"{cell_count} standard cells {cell_area / 1e6:.4f} mm2, {macro_count} macros {macro_area / 1e6:.4f} mm2")
    print(f"{spare_count} spare and tie cells of the spare clusters {spare_area / 1e6:.4f} mm2, utilization "
          f"{100.0 * (cell_area - spare_area + macro_area) / core_area:.2f}% without them")
    message = f"utilization {utilization:.2f}%, target {TARGET_PCT:.0f} +/- {TOLERANCE_PCT:.0f}%"
    if cell_count and macro_count and abs(utilization - TARGET_PCT) <= TOLERANCE_PCT:
        print(f"ok    {message}")
        print("1 passed, 0 failed")
        return 0
    print(f"FAIL  {message}")
    print("0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
