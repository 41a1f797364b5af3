#!/usr/bin/env python3
"""Put the routed wires of the changed nets into the patched DEF of a metal-only change.

The patched DEF holds the new connections, the changed nets without wires and every other
net with its wires as before. The routing session's DEF holds the changed nets routed. Only
the changed nets' entries are taken from it, so no other net's wires can differ.
"""

import argparse
import re
import sys


def split_nets(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    header_end = text.index("\n", start + 1)
    body = text[header_end + 1:end + 1]
    entries = re.split(r"(?m)^(?=\s*- )", body)
    named = {}
    order = []
    for entry in entries:
        if not entry.strip():
            continue
        name = entry.split()[1]
        named[name] = entry
        order.append(name)
    return text[:start + 1], text[start + 1:header_end + 1], order, named, text[end + 1:]


def vias(text):
    start = text.index("\nVIAS ")
    end = text.index("\nEND VIAS", start)
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the DEF that the change started from")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--drc", required=True, help="the router's report of what it left")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    changed_set = set(changed)

    # The report also lists faults among the held wires, which the session drew from their
    # shapes and which go back unchanged. A fault that names a changed net stops the splice.
    report = open(args.drc).read()
    faults = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?)\n", report)
    if report.strip() and not faults:
        sys.exit(f"FAIL: cannot read {args.drc}")
    names = set(changed)
    bad = [f for f in faults if any(src.split(":", 1)[-1] in names for src in f[1].split())]
    for kind, sources, box in bad:
        print(f"FAIL: {kind} of {sources} at {box}")
    if bad:
        sys.exit(1)
    print(f"{len(faults)} faults left among the held wires, none on a changed net")

    if vias(patched) != vias(routed):
        sys.exit("FAIL: the routing session added vias; the splice takes only net entries")

    # The session wrote the patched DEF from the start. Cells, pins, special nets and every
    # net that did not change must have come through it unaltered.
    start = open(args.start).read()
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES"):
        def body(text):
            begin = text.find(f"\n{section} ")
            return text[begin:text.index(f"\nEND {section}", begin)] if begin >= 0 else ""
        if body(start) != body(patched):
            sys.exit(f"FAIL: section {section} of the patched DEF differs from the start")
    _, _, start_order, start_entries, _ = split_nets(start)
    _, _, _, patched_entries, _ = split_nets(patched)
    moved = [name for name in start_order if name not in changed_set and start_entries[name] != patched_entries.get(name)]
    if moved:
        sys.exit(f"FAIL: {len(moved)} nets that did not change differ from the start: {' '.join(moved[:5])}")
    kept = sum(1 for name in start_order if name not in changed_set)
    print(f"the patched DEF keeps the start's cells, pins, special nets and {kept} unchanged nets")

    head, count_line, order, entries, tail = split_nets(patched)
    _, _, _, routed_entries, _ = split_nets(routed)
    unrouted = []
    for name in changed:
        if name not in entries or name not in routed_entries:
            sys.exit(f"FAIL: net {name} is missing from one of the DEFs")
        entry = routed_entries[name]
        if "+ ROUTED" not in entry and len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0])) > 1:
            unrouted.append(name)
        entries[name] = entry
    if unrouted:
        sys.exit(f"FAIL: {len(unrouted)} changed nets are not routed: {' '.join(unrouted[:10])}")

    with open(args.output, "w") as out:
        out.write(head)
        out.write(count_line)
        for name in order:
            out.write(entries[name])
        out.write(tail)
    print(f"spliced {len(changed)} routed nets into {len(order)}")


if __name__ == "__main__":
    main()
