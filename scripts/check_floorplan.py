#!/usr/bin/env python3
"""Hold a placed ijroc DEF and the flow settings to the floorplan of the specification."""

import argparse
import os
import re
import sys

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 5.0
MACRO_HALO_UM = 5.0
BANK_CHANNEL_UM = 85.0
PAIR_GAP_UM = 20.0
PAD_RING_DEPTH_UM = 320.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TABLE_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SUPPLY_MASTERS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = words[1].rstrip(";")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
    return macros


def read_def(path):
    design = {"components": {}, "regions": {}, "groups": {}, "blockages": [], "rows": []}
    section = None
    group = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif words[0] == "ROW":
            x, y, sites, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            design["rows"].append((x, y, x + sites * step))
        elif words[0] in ("COMPONENTS", "REGIONS", "GROUPS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                design["components"][words[1]] = {
                    "master": words[2],
                    "x": float(match.group(2)),
                    "y": float(match.group(3)),
                    "orient": match.group(4),
                }
        elif section == "REGIONS" and words[0] == "-":
            numbers = [float(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", line) for value in value]
            design["regions"][words[1]] = numbers
        elif section == "GROUPS":
            if words[0] == "-":
                group = words[1]
                design["groups"][group] = {"members": [], "region": None}
                words = words[2:]
            if "REGION" in words:
                design["groups"][group]["region"] = words[words.index("REGION") + 1]
                words = words[:words.index("REGION")]
            design["groups"][group]["members"].extend(word for word in words if word not in ("+", ";"))
        elif section == "BLOCKAGES" and "PLACEMENT" in words and "SOFT" not in words:
            numbers = [float(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])]
            design["blockages"].append(numbers)
    return design


def read_make_variables(path):
    variables = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            variables[match.group(1)] = match.group(2).strip()
    return variables


def read_pad_order(path):
    """Edges and pad names from the pad order table of the interface document."""
    text = open(path).read()
    table = text.split("Pad order", 1)[1]
    order = {}
    for edge, pads in re.findall(r"\* - (west|north|east|south)[^\n]*\n\s+- ([^*]+?)(?=\n\s*\*|\n\n)", table):
        names = []
        for item in re.sub(r"\s+", " ", pads).split(","):
            item = item.strip()
            bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", item)
            if bus:
                low, high = sorted((int(bus.group(2)), int(bus.group(3))))
                names.extend(f"{bus.group(1)}_{bit}" for bit in range(low, high + 1))
            elif item:
                names.append(item)
        order[edge] = names
    return order


def box(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    arguments = parser.parse_args()

    failures = []
    passes = []

    def check(condition, message):
        (passes if condition else failures).append(message)

    lefs = [os.path.join(PLATFORM, "lef", name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(SRAM_LEF, f"{master}.lef") for master in (BANK_MASTER, TABLE_MASTER)]
    macros = read_lef_macros(lefs)
    design = read_def(arguments.def_file)
    settings = read_make_variables(arguments.config)
    dbu = design["dbu"]
    components = design["components"]

    # Core from the rows
    row_height = macros["sg13g2_inv_1"]["size"][1]
    core_left = min(row[0] for row in design["rows"]) / dbu
    core_bottom = min(row[1] for row in design["rows"]) / dbu
    core_top = max(row[1] for row in design["rows"]) / dbu + row_height
    core_right = max(row[2] for row in design["rows"]) / dbu
    core_area = (core_right - core_left) * (core_top - core_bottom)

    # Utilization
    cell_area = 0.0
    block_area = 0.0
    for component in components.values():
        master = macros.get(component["master"])
        if not master:
            failures.append(f"no LEF for {component['master']}")
            continue
        width, height = master["size"]
        if master["class"] == "CORE" and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
        elif master["class"] == "BLOCK":
            block_area += width * height
    utilization = 100.0 * (cell_area + block_area) / core_area
    check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {block_area / 1e6:.3f} mm2, "
          f"core {core_area / 1e6:.3f} mm2) within {UTILIZATION_TOLERANCE} points of {UTILIZATION_TARGET}%")

    # Macros and their orientation
    banks = {}
    tables = []
    for name, component in components.items():
        if component["master"] == BANK_MASTER:
            match = re.search(r"g_lane\\?\[(\d)\\?\].*u_bank_(\d)", name)
            if not match:
                failures.append(f"bank {name} belongs to no lane")
            else:
                banks[2 * int(match.group(1)) + int(match.group(2))] = component
        elif component["master"] == TABLE_MASTER:
            tables.append(component)
    check(len(banks) == 8 and len(tables) == 2, f"{len(banks)} banks and {len(tables)} frame tables placed")

    if len(banks) == 8:
        column_x = {bank["x"] for bank in banks.values()}
        check(len(column_x) == 1, "banks stand in one column")
        right = max(box(bank, macros, dbu)[2] for bank in banks.values())
        check(core_right - right < 1.0, f"bank column flush with the core's east edge ({core_right - right:.2f} um)")
        for pair in range(4):
            lower = banks[2 * pair]
            upper = banks[2 * pair + 1]
            check(lower["orient"] == "FS" and upper["orient"] == "N",
                  f"pair {pair}: lower bank {lower['orient']} and upper bank {upper['orient']} face the channel (FS, N)")
            channel = box(upper, macros, dbu)[1] - box(lower, macros, dbu)[3]
            check(abs(channel - BANK_CHANNEL_UM) < 0.5, f"pair {pair}: channel {channel:.2f} um")
            if pair < 3:
                gap = box(banks[2 * pair + 2], macros, dbu)[1] - box(upper, macros, dbu)[3]
                check(abs(gap - PAIR_GAP_UM) < 0.5, f"pair {pair}: gap to the next pair {gap:.2f} um")

    if len(tables) == 2:
        lower, upper = sorted(tables, key=lambda table: table["y"])
        check(lower["orient"] == "FS" and upper["orient"] == "N" and lower["x"] == upper["x"],
              f"frame tables face each other ({lower['orient']}, {upper['orient']})")
        if banks:
            check(box(upper, macros, dbu)[2] < min(box(bank, macros, dbu)[0] for bank in banks.values()),
                  "frame tables lie west of the bank column")

    # Keep-outs
    blocks = [box(component, macros, dbu) for component in components.values()
              if macros.get(component["master"], {}).get("class") == "BLOCK"]
    halos = [(left - MACRO_HALO_UM, bottom - MACRO_HALO_UM, right + MACRO_HALO_UM, top + MACRO_HALO_UM)
             for left, bottom, right, top in blocks]
    intruders = [name for name, component in components.items()
                 if macros.get(component["master"], {}).get("class") == "CORE"
                 and any(overlaps(box(component, macros, dbu), halo) for halo in halos)]
    check(not intruders, f"no cell within {MACRO_HALO_UM} um of a macro ({len(intruders)} found"
          + (f", such as {intruders[0]})" if intruders else ")"))
    hard_blockages = [[value / dbu for value in numbers] for numbers in design["blockages"]]
    check(len(hard_blockages) >= len(blocks) + 5,
          f"{len(hard_blockages)} hard placement blockages: halos of {len(blocks)} macros, pair gaps and column ends")

    # Pads on their edges in the interface's order
    die_width = design["die"][2] / dbu
    die_height = design["die"][3] / dbu
    pad_order = read_pad_order(arguments.interface)
    check(sorted(pad_order) == ["east", "north", "south", "west"], "pad order read for four edges")
    supply_seen = {kind: set() for kind in SUPPLY_MASTERS}
    for edge, names in pad_order.items():
        positions = []
        for name in names:
            if name in SUPPLY_MASTERS:
                candidates = [(instance, component) for instance, component in components.items()
                              if component["master"] == SUPPLY_MASTERS[name]
                              and instance not in supply_seen[name]
                              and f"_{edge}_" in instance]
                candidates.sort()
                if not candidates:
                    failures.append(f"{edge}: no {name} pad left for its slot")
                    continue
                instance, component = candidates[0]
                supply_seen[name].add(instance)
            else:
                instance = f"u_pad_{name}.u_cell"
                component = components.get(instance)
                if component is None:
                    failures.append(f"{edge}: pad {instance} missing")
                    continue
            left, bottom, right, top = box(component, macros, dbu)
            centre_x = (left + right) / 2
            centre_y = (bottom + top) / 2
            side = {"west": centre_x < PAD_RING_DEPTH_UM, "east": centre_x > die_width - PAD_RING_DEPTH_UM,
                    "south": centre_y < PAD_RING_DEPTH_UM, "north": centre_y > die_height - PAD_RING_DEPTH_UM}
            if not side[edge] or sum(side.values()) != 1:
                failures.append(f"{edge}: pad {instance} not on the {edge} edge")
            positions.append(centre_y if edge in ("west", "east") else centre_x)
        check(positions == sorted(positions) and len(positions) == len(names),
              f"{edge}: {len(positions)} pads in the interface's order")

    # Lane regions
    # Repair buffers join no group, so a few cells of a lane may lie outside its region.
    for lane in range(4):
        region = design["regions"].get(f"lane{lane}_region")
        group = design["groups"].get(f"lane{lane}_group")
        if region is None or group is None or group["region"] != f"lane{lane}_region":
            failures.append(f"lane {lane} has no placement region and group")
            continue
        left, bottom, right, top = [value / dbu for value in region]
        inside = 0
        for member in group["members"]:
            component = components.get(member)
            if component and left <= component["x"] / dbu <= right and bottom <= component["y"] / dbu <= top:
                inside += 1
        share = 100.0 * inside / max(1, len(group["members"]))
        check(share >= 95.0, f"lane {lane}: {share:.1f}% of {len(group['members'])} cells inside its region")

    # Routing layers
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    check(low in SIGNAL_LAYERS and high == "Metal5",
          f"signal routing on {low} to {high}, within Metal1 to Metal5 and up to Metal5")
    layer_script = settings.get("FASTROUTE_TCL", "").replace("$(FLOW_SCRIPTS)", os.path.dirname(os.path.abspath(arguments.config)))
    if os.path.exists(layer_script):
        text = open(layer_script).read()
        check("set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)" in text,
              "the global router takes the signal layers from the flow settings")
    else:
        failures.append(f"no routing layer script {layer_script}")

    for message in passes:
        print(f"ok    {message}")
    for message in failures:
        print(f"FAIL  {message}")
    print(f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
