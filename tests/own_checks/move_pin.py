#!/usr/bin/env python3
"""Copy of a DEF with one pin moved, or added, onto the net of another pin, for the checks' bad cases."""

import sys


def main():
    source, target, instance, pin, other_instance, other_pin = sys.argv[1:7]
    moved = f"( {instance} {pin} )"
    wanted = f"( {other_instance} {other_pin} )"
    text = open(source).read()
    start = text.index("\nNETS ")
    head, nets = text[:start], text[start:]
    if wanted not in nets:
        sys.exit(f"move_pin: {wanted} is on no net")
    nets = nets.replace(" " + moved, "", 1)
    nets = nets.replace(wanted, f"{wanted} {moved}", 1)
    open(target, "w").write(head + nets)


if __name__ == "__main__":
    main()
