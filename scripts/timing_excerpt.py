#!/usr/bin/env python3
"""Worst setup and hold ends of each mode, from a sign-off run's timing tables."""
import argparse
import pathlib
import sys

CORNERS = {"setup": ("slow_1p08V_125C", "max"), "hold": ("fast_1p32V_m40C", "min")}
CHECKS = {"setup": {"setup", "output setup"}, "hold": {"hold", "output hold"}}


def read_ends(table, side):
    ends = []
    latches = 0
    with open(table) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 7:
                sys.exit(f"FAIL  unparsed line in {table}: {line.strip()}")
            check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
            if check == "latch setup":
                latches += 1
                continue
            ends.append((slack, check, start, end))
    return sorted(ends), latches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--source", default="", help="run and commit that the tables come from")
    arguments = parser.parse_args()

    timing = pathlib.Path(arguments.run) / "timing"
    if arguments.source:
        print(f"Source: {arguments.source}")
    print("Slacks in ns. Setup at the slow corner, hold at the fast corner.")
    for mode in ("func", "shift"):
        for kind, (corner, side) in CORNERS.items():
            table = timing / mode / corner / "sta.tsv"
            if not table.is_file():
                sys.exit(f"FAIL  no timing table {table}")
            ends, latches = read_ends(table, side)
            ends = [end for end in ends if end[1] in CHECKS[kind]]
            if not ends:
                sys.exit(f"FAIL  no {kind} ends in {table}")
            print()
            print(f"{mode}, {kind}, {corner}")
            if latches:
                print(f"  ({latches} lockup latch ends borrow time and read 0.000, left out)")
            for slack, check, start, end in ends[: arguments.count]:
                print(f"  {slack:8.3f}  {start}")
                print(f"            -> {end} ({check})")


if __name__ == "__main__":
    main()
