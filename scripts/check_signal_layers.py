#!/usr/bin/env python3
"""Signal wiring of a routed DEF against the top routing layer.

Reads the NETS section and fails on any wire or via of a signal or clock net above the
top layer. Port pins are not wires: on this chip they sit on the bond pads' top metal.
"""
import argparse
import re
import sys

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top-layer", default="Metal5")
    arguments = parser.parse_args()
    top = LAYER_ORDER.index(arguments.top_layer)
    allowed = set(LAYER_ORDER[:top + 1])

    try:
        handle = open(arguments.def_file)
    except OSError as error:
        print(f"FAIL  cannot read {arguments.def_file}: {error}")
        print("0 passed, 1 failed")
        return 1

    in_nets = False
    net = None
    nets = 0
    wires = 0
    over = {}
    via_layer = re.compile(r"^(\w+?)_.*$")
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                nets += 1
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", text):
                wires += 1
                layer = match.group(1)
                if layer not in allowed and layer in LAYER_ORDER:
                    over.setdefault(net, layer)
            for via in re.findall(r"\)\s+(\S+)(?=\s|$)", text):
                found = via_layer.match(via)
                if found and found.group(1) in LAYER_ORDER and found.group(1) not in allowed:
                    over.setdefault(net, via)

    if not in_nets or not nets:
        print("FAIL  no NETS section with nets")
        print("0 passed, 1 failed")
        return 1
    print(f"{nets} signal nets, {wires} routed wire segments read")
    if over:
        shown = ", ".join(f"{name} on {layer}" for name, layer in list(over.items())[:5])
        print(f"FAIL  {len(over)} nets wired above {arguments.top_layer}: {shown}")
        print("0 passed, 1 failed")
        return 1
    print(f"ok    no signal or clock wire above {arguments.top_layer}")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
