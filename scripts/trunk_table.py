#!/usr/bin/env python3
"""Set the clock trunk's per-net delays of several stages side by side."""

import argparse
import sys


def read_table(path):
    rows = {}
    insertion = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("net"):
        sys.exit(f"{path}: no trunk table header")
    for line in lines[1:]:
        fields = line.split()
        if fields and fields[0].startswith("tile_insertion_"):
            insertion[fields[0].removeprefix("tile_insertion_")] = float(fields[1])
            continue
        if len(fields) not in (6, 7):
            sys.exit(f"{path}: unreadable line: {line}")
        net, corner, buffer, wire, length = fields[:5]
        rows[(net, corner)] = (float(buffer), float(wire), length)
    return rows, insertion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="stage=path of a trunk table")
    args = parser.parse_args()
    stages = []
    for item in args.tables:
        stage, _, path = item.partition("=")
        stages.append((stage, *read_table(path)))

    keys = [key for key in stages[0][1] if all(key in table for _, table, _ in stages)]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - net")
    print("     - corner")
    for stage, _, _ in stages:
        print(f"     - {stage} buffer (ps)")
        print(f"     - {stage} wire (ps)")
    print(f"     - {stages[-1][0]} length (um)")
    for net, corner in keys:
        print(f"   * - {net}")
        print(f"     - {corner}")
        for stage, table, _ in stages:
            buffer, wire, length = table[(net, corner)]
            print(f"     - {buffer:.1f}")
            print(f"     - {wire:.1f}")
        print(f"     - {stages[-1][1][(net, corner)][2]}")
    for stage, _, insertion in stages:
        for corner, value in sorted(insertion.items()):
            print(f"\ntile insertion delay {corner} at {stage}: {value:.1f} ps", file=sys.stderr)


if __name__ == "__main__":
    main()
