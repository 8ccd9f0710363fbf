#!/usr/bin/env python3
"""Cells and leakage by threshold voltage flavour from a sign-off power report."""

import argparse
import csv
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"VT TABLE FAIL: {message}")
    sys.exit(1)


# Fill, tap and decap cells are physical only and are counted apart.
PHYSICAL = ("FILLER", "FILLERxp5", "TAPCELL", "DECAP")


def flavour_of(cell):
    if cell.startswith(PHYSICAL):
        return None
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else None


# LIBERTY LEAKAGE
# The kit's Liberty gives leakage by input state only, so a cell's figure is
# the mean of its states, as for a cell whose inputs are equally likely.
def state_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            values = []
            in_leakage = False
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    if cell and values:
                        leakage[cell] = sum(values) / len(values)
                    cell = found.group(1)
                    values = []
                    continue
                if re.match(r"\s*leakage_power\s*\(", line):
                    in_leakage = True
                elif in_leakage:
                    value = re.match(r"\s*value\s*:\s*\"?([-0-9.eE+]+)", line)
                    if value:
                        values.append(float(value.group(1)))
                        in_leakage = False
            if cell and values:
                leakage[cell] = sum(values) / len(values)
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off run's power check")
    parser.add_argument("--label", required=True)
    parser.add_argument("--corner", default="TT")
    arguments = parser.parse_args()

    power = Path(arguments.power)
    if not power.is_file():
        fail(f"{power} not found")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    library = Path(flow_home) / "platforms/asap7/lib/NLDM"
    libs = sorted(library.glob(f"asap7sc7p5t_*_LVT_{arguments.corner}_nldm_*.lib*")) + \
        sorted(library.glob(f"asap7sc7p5t_*_SLVT_{arguments.corner}_nldm_*.lib*"))
    libs = [path for path in libs if "FAKE" not in path.name]
    if not libs:
        fail(f"no {arguments.corner} Liberty under {library}")
    leakage = state_leakage(libs)

    counts = {flavour: 0 for flavour in FLAVOURS}
    watts = {flavour: 0.0 for flavour in FLAVOURS}
    other = 0
    total_leakage = 0.0
    as_lvt = 0.0
    with open(power) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                value = float(row["leakage_w"])
            except (KeyError, ValueError):
                fail(f"unreadable row in {power}: {row}")
            total_leakage += value
            flavour = flavour_of(row["cell"])
            if flavour is None:
                other += 1
                continue
            counts[flavour] += 1
            watts[flavour] += value
            if flavour == "SL":
                twin = re.sub(r"_SL$", "_L", row["cell"])
                if row["cell"] not in leakage or twin not in leakage:
                    fail(f"no {arguments.corner} leakage of {row['cell']} or {twin}")
                as_lvt += value * leakage[twin] / leakage[row["cell"]]

    cells = sum(counts.values())
    if cells == 0:
        fail(f"no kit cell in {power}")
    print(f"{arguments.label}: {cells} kit cells, {other} fill, tap, decap and other instances, leakage {1e6 * total_leakage:.2f} uW at {arguments.corner}")
    print(f"{'flavour':8} {'cells':>8} {'share_pct':>10} {'leakage_uw':>11}")
    for flavour, name in FLAVOURS.items():
        print(f"{name:8} {counts[flavour]:8d} {100.0 * counts[flavour] / cells:10.2f} {1e6 * watts[flavour]:11.3f}")
    print(f"SLVT leakage above LVT twins: {1e6 * (watts['SL'] - as_lvt):.3f} uW "
          f"(the SLVT cells' {1e6 * watts['SL']:.3f} uW against {1e6 * as_lvt:.3f} uW as LVT, scaled by the mean of the Liberty's state leakage)")


if __name__ == "__main__":
    main()
