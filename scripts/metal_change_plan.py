#!/usr/bin/env python3
"""Connections of release 2.3's metal-only change on release 2.2's final DEF.

The change builds CONTROL bit 4 and the frame table's error events from spare cells. The
logic is fixed here. Clock leaves, scan enables and scan positions are chosen by rule from
the start DEF, and every net that changes must lie below the held layers. The script writes
the connection list for the layout session, the spare roles and the new scan chain report.
"""

import argparse
import json
import re
import sys

FANOUT_LIMIT = 8
OUTPUT_PINS = {"Q", "X", "Y"}
HELD_LAYERS = re.compile(r"\b(Via4|Metal5|TopVia1|TopMetal1|TopVia2|TopMetal2)\b")

# Clusters of the configuration bit, one for each copy (design review R42), and the
# cluster beside the frame table's decoders and the read data register
COPY_CLUSTER = {0: 17, 1: 25, 2: 18}
TABLE_CLUSTER = 24
READBACK_CLUSTER = 26

CONFIG = "u_core.u_config_registers"
TABLE = "u_core.u_frame_table"
FRAMER = "u_core.u_output_framer"

# Nets and cells of release 2.2 that the change reads or rewires, found by function in its
# final netlist (runs/release_2_3.rst)
COPY_WRITE_SELECT = {k: f"{CONFIG}.g_copy\\[{k}\\].u_copy._094_" for k in range(3)}
COPY_VOTER_FLAG = {k: f"{CONFIG}.g_copy\\[{k}\\].u_copy.u_control_voter._49_" for k in range(3)}
COMMAND_DATA_4 = f"{CONFIG}.command_data\\[4\\]"
CONTROL_READ = f"{CONFIG}._0412_"
READ_DATA_4 = f"{CONFIG}.read_data\\[4\\]$_DFFE_PN0P_"
POINTER_CORRECTED = f"{TABLE}._0026_"
COUNT_CORRECTED = f"{TABLE}._0224_"
POINTER_UNCORRECTABLE = f"{TABLE}._0025_"
COUNT_UNCORRECTABLE = f"{TABLE}._0223_"
READ_STAGE_3 = f"{TABLE}.read_stage_3"
ECC_CORRECTED = f"{FRAMER}.ecc_corrected$_DFF_PN0_"
ECC_UNCORRECTABLE = f"{FRAMER}.ecc_uncorrectable$_DFF_PN0_"

# Clock, shift group and chain of each copy's register. A copy reloads its own vote every
# cycle, so its register may run on a free leaf of any group, or on the copy's gated clock,
# whose gate opens whenever its vote could change the register. Copy 1's cluster lies on its
# copy, and the group 2 leaves near it carry Metal5, so it takes the copy's gated clock (group
# 0). Chains 13 to 15 of group 3 hold 626 flip-flops and the others 627. Copy 2 joins the group
# 2 part of chain 15, copy 0 chain 11 and copy 1 the group 0 part of chain 6. Flip-flops then
# move down the chains' crossings: one of group 1 from chain 6 to chain 11, two of group 2 from
# chain 11 to chain 15, two of group 3 from chain 15 to chain 14, and one from chain 14 to
# chain 13, so every chain ends at 627.
COPY_GATED = {0: False, 1: True, 2: False}
COPY_GROUP = {0: 2, 1: 0, 2: 2}
COPY_CHAIN = {0: 11, 1: 6, 2: 15}
SCAN_MOVES = [(6, 11, 1), (11, 15, 2), (11, 15, 2), (15, 14, 3), (15, 14, 3), (14, 13, 3)]
# A leaf further than this from the register would slow its clock edge past the limit
CLOCK_REACH = 160


# A spare whose pins a held wire of another net covers, so that no way into them is left, and
# the cell of its cluster that stands in: a NAND with both inputs joined for an inverter
BLOCKED = {"spare_c25_inv_1_2": ("spare_c25_nand2_1_1", "Metal2 of net8411 runs over its pins")}


# What each named net of release 2.2 must be, by its driver's cell and pin, so that a wrong
# name stops the plan before anything is connected
EXPECTED_DRIVERS = {
    **{COPY_WRITE_SELECT[k]: ("sg13g2_inv_1", "Y") for k in range(3)},
    **{f"{CONFIG}.g_copy\\[{k}\\].u_copy.u_control_voter._22_": ("sg13g2_nor4_1", "Y") for k in range(3)},
    COMMAND_DATA_4: ("sg13g2_sdfrbpq_1", "Q"),
    CONTROL_READ: ("sg13g2_nor2_1", "Y"),
    POINTER_CORRECTED: ("sg13g2_nand4_1", "Y"),
    COUNT_CORRECTED: ("sg13g2_nand4_1", "Y"),
    POINTER_UNCORRECTABLE: ("sg13g2_a21oi_1", "Y"),
    COUNT_UNCORRECTABLE: ("sg13g2_a21oi_1", "Y"),
    READ_STAGE_3: ("sg13g2_sdfrbpq_1", "Q"),
}
# Cells whose pins the change rewires, by their cell
EXPECTED_CELLS = {
    **{COPY_VOTER_FLAG[k]: "sg13g2_nand2_1" for k in range(3)},
    READ_DATA_4: "sg13g2_sdfrbpq_1",
    ECC_CORRECTED: "sg13g2_sdfrbpq_1",
    ECC_UNCORRECTABLE: "sg13g2_sdfrbpq_1",
}


def spare(cluster, cell, index=0):
    return f"spare_c{cluster:02d}_{cell}_{index}"


def inverter(cluster, index, use, role, copy, source, output):
    name = spare(cluster, "inv_1", index)
    if name in BLOCKED:
        use(BLOCKED[name][0], role, copy, A=source, B=source, Y=output)
    else:
        use(name, role, copy, A=source, Y=output)


def read_def(path):
    text = open(path).read()
    components = {}
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for m in re.finditer(r"^\s*- (\S+) (\S+)\s*(?:\+ (?:SOURCE \w+|\w+) )*\+ (?:PLACED|FIXED) "
                         r"\( (-?\d+) (-?\d+) \)", body, re.M):
        components[m.group(1)] = (m.group(2), int(m.group(3)) / 1000, int(m.group(4)) / 1000)
    nets = {}
    held = set()
    pin_net = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for m in re.finditer(r"^\s*- (\S+)(.*?)(?=^\s*- |\Z)", body, re.M | re.S):
        head = m.group(2).split("+")[0]
        conns = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[m.group(1)] = conns
        if HELD_LAYERS.search(m.group(2)):
            held.add(m.group(1))
        for inst, pin in conns:
            pin_net[(inst, pin)] = m.group(1)
    return components, nets, held, pin_net


def build_logic():
    """The logic as (instance, role, copy, {pin: net}), nets named or ('new', name)."""
    cells = []

    def use(inst, role, copy, **pins):
        cells.append((inst, role, copy, pins))

    q = {k: ("new", f"eco_control4_copy{k}") for k in range(3)}
    for k, cluster in COPY_CLUSTER.items():
        voter_b = f"{CONFIG}.g_copy\\[{k}\\].u_copy.u_control_voter._22_"
        differ = ("new", f"eco_copy{k}_differ01")
        same = ("new", f"eco_copy{k}_same12")
        voted = ("new", f"eco_copy{k}_voted4")
        agree_n = ("new", f"eco_copy{k}_agree_n")
        agree_both = ("new", f"eco_copy{k}_agree_both")
        agree_n2 = ("new", f"eco_copy{k}_agree_all_n")
        agree = ("new", f"eco_copy{k}_agree_all")
        voted_n = ("new", f"eco_copy{k}_voted4_n")
        keep = ("new", f"eco_copy{k}_keep4")
        next_state = ("new", f"eco_copy{k}_next4")
        # Vote of the three registers: copy 0 where copies 0 and 1 agree, else copy 2
        use(spare(cluster, "xor2_1"), "vote: copies 0 and 1 differ", k, A=q[0], B=q[1], X=differ)
        use(spare(cluster, "mux2_1"), "vote: majority", k, S=differ, A0=q[0], A1=q[2], X=voted)
        use(spare(cluster, "xnor2_1"), "vote: copies 1 and 2 agree", k, A=q[1], B=q[2], Y=same)
        # Disagreement: the voter's last NAND takes the agreement of bit 4 with its second input
        use(spare(cluster, "inv_1", 0), "flag: voter term inverted", k, A=voter_b, Y=agree_n)
        use(spare(cluster, "nor2_1", 0), "flag: voter term and copies 0, 1 agree", k,
            A=differ, B=agree_n, Y=agree_both)
        use(spare(cluster, "nand2_1", 0), "flag: all agree, inverted", k,
            A=agree_both, B=same, Y=agree_n2)
        use(spare(cluster, "inv_1", 1), "flag: all agree, to the voter's NAND", k,
            A=agree_n2, Y=agree)
        # Next state: the written bit on a CONTROL write, else the vote
        inverter(cluster, 2, use, "next state: vote inverted", k, voted, voted_n)
        use(spare(cluster, "nor2_1", 1), "next state: vote when not written", k,
            A=COPY_WRITE_SELECT[k], B=voted_n, Y=keep)
        use(spare(cluster, "a21o_1", 0), "next state: write or vote", k,
            A1=COPY_WRITE_SELECT[k], A2=COMMAND_DATA_4, B1=keep, X=next_state)
        use(spare(cluster, "sdfrbpq_1", 0), "register: CONTROL bit 4", k,
            D=next_state, Q=q[k])
        cells.append((COPY_VOTER_FLAG[k], None, k, {"B": agree}))

    # Copy 0's vote drives the design, carried by copy 0's buffer
    table_count = ("new", "eco_table_count")
    use(spare(COPY_CLUSTER[0], "buf_4"), "CONTROL bit 4 as copy 0 votes it, to the table "
        "events and the read-back", None, A=("new", "eco_copy0_voted4"), X=table_count)

    # Read-back of bit 4
    readback = ("new", "eco_read_value4")
    use(spare(READBACK_CLUSTER, "a21o_1", 0), "read-back: bit 4 on a CONTROL read", None,
        A1=CONTROL_READ, A2=table_count, B1=("pin", READ_DATA_4, "D"), X=readback)
    cells.append((READ_DATA_4, None, None, {"D": readback}))

    # Frame table entry being decoded: corrected when a word was and neither is
    # uncorrectable, uncorrectable when either word is
    good = ("new", "eco_table_neither_uncorrectable")
    corrected_n = ("new", "eco_table_corrected_n")
    corrected = ("new", "eco_table_corrected")
    uncorrectable = ("new", "eco_table_uncorrectable")
    counting_n = ("new", "eco_table_counting_n")
    counting = ("new", "eco_table_counting")
    use(spare(TABLE_CLUSTER, "nor2_1", 0), "table entry: neither word uncorrectable", None,
        A=POINTER_UNCORRECTABLE, B=COUNT_UNCORRECTABLE, Y=good)
    use(spare(TABLE_CLUSTER, "o21ai_1", 0), "table entry: not corrected", None,
        A1=POINTER_CORRECTED, A2=COUNT_CORRECTED, B1=good, Y=corrected_n)
    use(spare(TABLE_CLUSTER, "inv_1", 0), "table entry: corrected", None, A=corrected_n, Y=corrected)
    use(spare(TABLE_CLUSTER, "inv_1", 1), "table entry: uncorrectable", None, A=good, Y=uncorrectable)
    use(spare(TABLE_CLUSTER, "nand2_1", 0), "events: entry decoded while bit 4 is set", None,
        A=("copy_of", READ_STAGE_3), B=table_count, Y=counting_n)
    use(spare(TABLE_CLUSTER, "inv_1", 2), "events: entry decoded while bit 4 is set", None,
        A=counting_n, Y=counting)
    event_corrected = ("new", "eco_event_corrected")
    event_uncorrectable = ("new", "eco_event_uncorrectable")
    use(spare(TABLE_CLUSTER, "a21o_1", 0), "events: corrected word or entry", None,
        A1=counting, A2=corrected, B1=("pin", ECC_CORRECTED, "D"), X=event_corrected)
    use(spare(TABLE_CLUSTER, "a21o_1", 1), "events: uncorrectable word or entry", None,
        A1=counting, A2=uncorrectable, B1=("pin", ECC_UNCORRECTABLE, "D"), X=event_uncorrectable)
    cells.append((ECC_CORRECTED, None, None, {"D": event_corrected}))
    cells.append((ECC_UNCORRECTABLE, None, None, {"D": event_uncorrectable}))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="release 2.2's final DEF")
    parser.add_argument("--chains", required=True, help="release 2.2's scan chain report")
    parser.add_argument("--tcl", required=True, help="connection list for the layout session")
    parser.add_argument("--roles", required=True, help="spare roles, JSON")
    parser.add_argument("--chains-out", required=True, help="scan chain report of the change")
    args = parser.parse_args()

    components, nets, held, pin_net = read_def(args.def_path)
    errors = []
    added = {}
    changed = set()

    def loads(net):
        return sum(1 for _, pin in nets.get(net, []) if pin not in OUTPUT_PINS) + added.get(net, 0)

    def driver_place(net):
        for inst, pin in nets.get(net, []):
            if pin in OUTPUT_PINS and inst in components:
                return components[inst][1:]
        return None

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def free(net):
        return net not in held and loads(net) < FANOUT_LIMIT

    # Resolve a net reference to ("old", name) or ("new", name)
    def resolve(ref, inst):
        if isinstance(ref, str):
            if ref not in nets:
                errors.append(f"no net {ref}")
            return ("old", ref)
        if ref[0] == "new":
            return ref
        if ref[0] == "pin":
            net = pin_net.get((ref[1], ref[2]))
            if net is None:
                errors.append(f"{ref[1]}/{ref[2]} is on no net")
            return ("old", net)
        if ref[0] == "copy_of":
            # The net or a buffered copy of it, the nearest with room for one more load
            place = components[inst][1:]
            options = [ref[1]] + [pin_net[(i, "X")] for i, p in nets[ref[1]]
                                  if p == "A" and components[i][0].startswith("sg13g2_buf")]
            options = [n for n in options if free(n)]
            if not options:
                errors.append(f"no copy of {ref[1]} with room")
                return ("old", ref[1])
            return ("old", min(options, key=lambda n: distance(driver_place(n), place)))
        raise ValueError(ref)

    for net, (cell, pin) in EXPECTED_DRIVERS.items():
        drivers = [(components[i][0], p) for i, p in nets.get(net, []) if p in OUTPUT_PINS and i in components]
        if drivers != [(cell, pin)]:
            errors.append(f"net {net} is driven by {drivers}, not by {cell}/{pin}")
    for inst, cell in EXPECTED_CELLS.items():
        if components.get(inst, ("",))[0] != cell:
            errors.append(f"{inst} is not a {cell}")

    connections = []
    roles = []

    def connect(inst, pin, target):
        if inst not in components:
            errors.append(f"no instance {inst}")
        old = pin_net.get((inst, pin))
        if old:
            changed.add(old)
        net = target[1] if target[0] == "old" else pin_net.get((target[1], "Q"))
        if target[0] != "new" and net:
            changed.add(net)
            if pin not in OUTPUT_PINS:
                added[net] = added.get(net, 0) + 1
        connections.append((inst, pin, target))

    for inst, role, copy, pins in build_logic():
        if role is not None:
            roles.append({"instance": inst, "role": role, "copy": copy})
        for pin, ref in pins.items():
            connect(inst, pin, resolve(ref, inst))

    # Clock, reset and scan enable of each copy's register
    leaves = {}
    for net in nets:
        m = re.match(r"clknet_leaf_\d+_u_core__002(\d)_$", net)
        if m:
            leaves[net] = int(m.group(1))
    for k, cluster in COPY_CLUSTER.items():
        flop = spare(cluster, "sdfrbpq_1")
        place = components[flop][1:]
        if COPY_GATED[k]:
            pattern = f"clknet_leaf_\\d+_u_core_u_config_registers_g_copy_{k}__u_copy__006_$"
            options = [n for n in nets if re.match(pattern, n) and free(n)]
        else:
            options = [n for n, group in leaves.items() if group == COPY_GROUP[k] and free(n)]
        leaf = min(options, key=lambda n: distance(driver_place(n), place))
        if distance(driver_place(leaf), place) > CLOCK_REACH:
            errors.append(f"the nearest free clock leaf of copy {k}, {leaf}, is "
                          f"{distance(driver_place(leaf), place):.0f} um away")
        connect(flop, "CLK", ("old", leaf))
        control = f"{CONFIG}.g_copy\\[{k}\\].u_copy.control\\[0\\]$_DFF_PN1_"
        reset = pin_net[(control, "RESET_B")]
        if not free(reset):
            errors.append(f"reset net {reset} of copy {k} has no room")
        connect(flop, "RESET_B", ("old", reset))
        scan_enables = sorted((distance(components[i][1:], place), n) for (i, p), n in pin_net.items()
                              if p == "SCE" and not i.startswith("spare_")
                              and components[i][0].startswith("sg13g2_sdfrbpq") and free(n))
        connect(flop, "SCE", ("old", scan_enables[0][1]))

    # Scan chains
    header = []
    chains = []
    for line in open(args.chains):
        words = line.split()
        if not words or words[0].startswith("#"):
            header.append(line.rstrip("\n"))
        elif words[0] == "chain":
            chains.append({"words": words, "group": int(words[3]), "cells": []})
        else:
            chains[-1]["cells"].append(words)
    busy = set()

    def links(chain, group):
        cells = chains[chain]["cells"]
        for index in range(len(cells) - 1):
            a, b = cells[index], cells[index + 1]
            if a[0] == "flop" and b[0] == "flop" and int(a[1]) == group and int(b[1]) == group \
                    and a[2] not in busy and b[2] not in busy:
                net = pin_net.get((a[2], "Q"))
                if net and net not in held:
                    yield index, a[2], b[2]

    def insert(chain, group, name, place):
        best = min(links(chain, group),
                   key=lambda link: distance(components[link[1]][1:], place)
                   + distance(place, components[link[2]][1:])
                   - distance(components[link[1]][1:], components[link[2]][1:]))
        index, before, following = best
        chains[chain]["cells"].insert(index + 1, ["flop", str(group), name])
        connect(name, "SCD", ("old", pin_net[(before, "Q")]))
        connect(following, "SCD", ("q_of", name))
        busy.update({before, following, name})

    for k, cluster in COPY_CLUSTER.items():
        flop = spare(cluster, "sdfrbpq_1")
        insert(COPY_CHAIN[k], COPY_GROUP[k], flop, components[flop][1:])

    for source, target, group in SCAN_MOVES:
        cells = chains[source]["cells"]
        best = None
        for index in range(1, len(cells) - 1):
            previous, cell, following = cells[index - 1], cells[index], cells[index + 1]
            if cell[0] != "flop" or int(cell[1]) != group or previous[0] != "flop" \
                    or following[0] != "flop" or {previous[2], cell[2], following[2]} & busy:
                continue
            if {pin_net.get((previous[2], "Q")), pin_net.get((cell[2], "Q"))} & held:
                continue
            place = components[cell[2]][1:]
            removal = distance(components[previous[2]][1:], components[following[2]][1:])
            for link in links(target, group):
                cost = removal + distance(components[link[1]][1:], place) \
                    + distance(place, components[link[2]][1:])
                if best is None or cost < best[0]:
                    best = (cost, index, link)
        _, index, (link_index, before, after) = best
        previous, cell, following = cells[index - 1], cells[index], cells[index + 1]
        del cells[index]
        connect(following[2], "SCD", ("old", pin_net[(previous[2], "Q")]))
        tcells = chains[target]["cells"]
        position = next(i for i, c in enumerate(tcells) if c[2] == before)
        tcells.insert(position + 1, ["flop", str(group), cell[2]])
        connect(cell[2], "SCD", ("old", pin_net[(before, "Q")]))
        connect(after, "SCD", ("q_of", cell[2]))
        busy.update({previous[2], cell[2], following[2], before, after})

    # Checks on the start DEF
    used = sorted({r["instance"] for r in roles})
    for inst in used:
        for pin in OUTPUT_PINS:
            if (inst, pin) in pin_net:
                errors.append(f"spare {inst} already drives {pin_net[(inst, pin)]}")
    for net in sorted(changed):
        if net in held:
            errors.append(f"net {net} has wires on a held layer")
    for net, extra in sorted(added.items()):
        if loads(net) > FANOUT_LIMIT and not re.match(r"spare_c\d+_(high|low)", net):
            errors.append(f"net {net} would drive {loads(net)} loads")
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        sys.exit(1)

    lines = ["# Generated by scripts/metal_change_plan.py from release 2.2's final DEF. Do not edit."]
    for inst, pin, (kind, name) in connections:
        if kind == "q_of":
            lines.append(f"metal_change_connect_q {{{inst}}} {pin} {{{name}}}")
        else:
            lines.append(f"metal_change_connect {{{inst}}} {pin} {kind} {{{name}}}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    for role in roles:
        cell, x, y = components[role["instance"]]
        role.update({"cell": cell, "x": x, "y": y,
                     "cluster": int(re.match(r"spare_c(\d+)_", role["instance"]).group(1))})
    new_nets = sorted({name for _, _, (kind, name) in connections if kind == "new"})
    with open(args.roles, "w") as out:
        json.dump({"spares": roles, "new_nets": new_nets,
                   "changed_nets": sorted(changed),
                   "connections": [[i, p, n] for i, p, (_, n) in connections]}, out, indent=1)

    with open(args.chains_out, "w") as out:
        out.write("\n".join(header) + "\n")
        for chain in chains:
            words = chain["words"]
            words[5] = str(sum(1 for cell in chain["cells"] if cell[0] == "flop"))
            out.write(" ".join(words) + "\n")
            for cell in chain["cells"]:
                out.write("  " + " ".join(cell) + "\n")
    for inst, pin, (kind, name) in connections:
        if pin in ("CLK", "RESET_B", "SCE", "SCD"):
            after = loads(name) if kind == "old" else None
            print(f"choice {inst} {pin} {name}" + (f" ({after} loads after)" if after else ""))
    lengths = [sum(1 for c in ch["cells"] if c[0] == "flop") for ch in chains]
    print(f"spares {len(used)}, new nets {len(new_nets)}, connections {len(connections)}, "
          f"old nets changed {len(changed)}")
    print(f"chain lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
