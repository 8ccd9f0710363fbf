#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
LEVELS = ("teq_tile", "teq_top")
GENERATOR = "scripts/integration_tables.py"
NUMBER = r"([+-]?\d+(?:\.\d+)?)"


class Failure(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Failure(f"{path}: report not found")
    lines = path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        raise Failure(f"{path}: report is empty")
    return lines


def ps(value):
    return f"{value:.1f} ps"


def signed(value):
    return f"{value:+,.1f} ps"


def spread(low, high):
    return f"{low:.1f} to {high:.1f} ps"


# STAGE REPORTS
# One "key value" a line, as write_stage_report writes them. The ECO stage
# prefixes its timing before and after the repair with "before" and "after".
class StageReport:
    def __init__(self, path):
        self.path = path
        self.values = {}
        for number, line in enumerate(read_lines(path), 1):
            match = re.fullmatch(r"((?:before |after )?\w+)(?: (.*))?", line.rstrip())
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {line}")
            key = match.group(1)
            if key in self.values:
                raise Failure(f"{path}:{number}: {key} appears twice")
            self.values[key] = match.group(2) or ""

    def numbers(self, key, pattern):
        if key not in self.values:
            raise Failure(f"{self.path}: no line {key}")
        match = re.fullmatch(pattern, self.values[key])
        if not match:
            raise Failure(f"{self.path}: unparsed line: {key} {self.values[key]}")
        return [float(value) for value in match.groups()]


# FLAT TIMING
# The log of scripts/flat_timing.tcl from its title line on: every line
# there must be one that the script prints.
HOP = re.compile(r"(PASS|FAIL) (chain start|tile \d+) -> (tile \d+|chain end)(?:, north turn)?\s+"
                 r"setup (no path|[+-]\d+\.\d ps), hold (no path|[+-]\d+\.\d ps), clock skew ([+-]\d+\.\d) ps")
WORST = re.compile(r"(PASS|FAIL) worst (setup|hold)\s+(no path|[+-]\d+\.\d ps), (\S*) to (\S*)")


def slack(text):
    return None if text == "no path" else float(text.removesuffix(" ps"))


def read_flat(build, corner):
    path = build / "flat_timing" / f"flat_timing_{corner}.log"
    lines = read_lines(path)
    title = f"flat timing of teq_top at {corner}, func mode"
    if title not in lines:
        raise Failure(f"{path}: no line '{title}'")
    flat = {"path": path, "hops": [], "worst": {}}
    for number, line in enumerate(lines[lines.index(title) + 1:], lines.index(title) + 2):
        if match := HOP.fullmatch(line):
            verdict, start, end, setup, hold, skew = match.groups()
            flat["hops"].append({"name": f"{start} to {end}", "start": start, "end": end, "verdict": verdict,
                                 "setup": slack(setup), "hold": slack(hold), "skew": float(skew)})
        elif match := WORST.fullmatch(line):
            verdict, check, value, start, end = match.groups()
            flat["worst"][check] = {"verdict": verdict, "slack": slack(value), "start": start, "end": end}
        elif match := re.fullmatch(rf"clock arrival at the tiles {NUMBER} to {NUMBER} ps, "
                                   rf"at the top's clk registers {NUMBER} ps", line):
            flat["tiles"] = (float(match.group(1)), float(match.group(2)))
            flat["top"] = float(match.group(3))
        elif match := re.fullmatch(rf"clock skew between neighbouring tiles at most {NUMBER} ps, "
                                   rf"between a tile and the top {NUMBER} ps", line):
            flat["neighbours"] = float(match.group(1))
            flat["tile_to_top"] = float(match.group(2))
        elif match := re.fullmatch(rf"FLAT TIMING (PASS|FAIL) at {corner}(?:, .*)?", line):
            flat["verdict"] = match.group(1)
        elif line.startswith("netlists ") and line.endswith(", parasitics from SPEF, propagated clocks"):
            flat["routed"] = True
        elif match := re.fullmatch(r"tile port nets joined to the top's nets at the tile pins, "
                                   r"(\d+) of the tile's (\d+) nets", line):
            flat["port_nets"] = int(match.group(1))
        elif line.startswith("note: tile port nets left out"):
            raise Failure(f"{path}:{number}: flat timing left out the wires across the tile pins")
        elif match := re.fullmatch(r"(PASS|FAIL) parasitics\s+(\d+) drivers with part of their net, "
                                   r"(\d+) without parasitics", line):
            if match.group(1) != "PASS":
                raise Failure(f"{path}:{number}: {match.group(2)} drivers only partly annotated: {line}")
            flat["parasitics"] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("note: no parasitics") or line == "clock skew not measured, the clocks are ideal":
            raise Failure(f"{path}:{number}: flat timing ran without parasitics, on the placed estimate")
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    for key in ("routed", "port_nets", "parasitics", "tiles", "neighbours", "verdict"):
        if key not in flat:
            raise Failure(f"{path}: no {key} line after '{title}'")
    if len(flat["hops"]) != 17:
        raise Failure(f"{path}: {len(flat['hops'])} hops, expected 17 (chain start, 15 between tiles, chain end)")
    if set(flat["worst"]) != {"setup", "hold"}:
        raise Failure(f"{path}: no worst setup and hold lines")
    return flat


# SIGN-OFF
def signoff_figures(build, level):
    path = build / "signoff" / level / "report.json"
    if not path.is_file():
        raise Failure(f"{path}: report not found")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    if "figures" not in report:
        raise Failure(f"{path}: no figures")
    return path, report.get("verdict", ""), report["figures"]


def verdicts(build, levels):
    found = []
    for level in levels:
        path, verdict, _ = signoff_figures(build, level)
        if verdict not in ("PASS", "FAIL", "OPEN"):
            raise Failure(f"{path}: verdict '{verdict}', expected PASS, FAIL or OPEN")
        checks = json.loads(path.read_text()).get("checks", {})
        failed = [name for name, check in checks.items() if isinstance(check, dict) and check.get("status") == "fail"]
        found.append(f"{level} {verdict}" + (f" on {', '.join(failed)}" if failed else ""))
    return "sign-off " + " and ".join(found)


def figure(source, key):
    path, _, figures = source
    if not isinstance(figures.get(key), (int, float)):
        raise Failure(f"{path}: no figure {key}")
    return figures[key]


# HAND-OFF PORT CHECK
# The table of flow/handoff/liberty_check.py, cut into columns by its rule
# line, and the lines that may follow it.
def read_liberty_check(build, level):
    path = build / "handoff" / f"{level}_liberty_check.txt"
    lines = read_lines(path)
    if not re.fullmatch(r"\S+ against the level's own timing at SS with sign-off's parasitics, in ps\.", lines[0]):
        raise Failure(f"{path}:1: unparsed title line: {lines[0]}")
    rules = [number for number, line in enumerate(lines) if re.fullmatch(r"=+(  =+)*", line)]
    if len(rules) != 3:
        raise Failure(f"{path}: {len(rules)} rule lines, expected 3 around the table")
    tolerance = None
    for line in lines[1:rules[0]]:
        if match := re.search(rf"More than {NUMBER} ps at any port fails\.", line):
            tolerance = float(match.group(1))
    if tolerance is None:
        raise Failure(f"{path}: no tolerance line ahead of the table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        found = [line[start:end].strip() for start, end in spans[:-1]] + [line[spans[-1][0]:].strip()]
        return found

    header = cells(lines[rules[0] + 1])
    expected = ["port group", "clock", "check", "worst port", "Liberty", "STA", "difference", "better by"]
    if header != expected:
        raise Failure(f"{path}:{rules[0] + 2}: columns {header}, expected {expected}")
    rows = []
    for number in range(rules[1] + 1, rules[2]):
        row = cells(lines[number])
        group, clock, check, port = row[:4]
        try:
            values = [float(value) for value in row[4:]]
        except ValueError:
            raise Failure(f"{path}:{number + 1}: unparsed line: {lines[number]}")
        if not all(row[:4]) or check not in ("setup", "hold", "delay max", "delay min"):
            raise Failure(f"{path}:{number + 1}: unparsed line: {lines[number]}")
        rows.append({"group": group, "clock": clock, "check": check, "port": port,
                     "view": values[0], "timing": values[1], "difference": values[2], "better": values[3]})
    if not rows:
        raise Failure(f"{path}: the table has no rows")
    failed = None
    worst = []
    for number in range(rules[2] + 1, len(lines)):
        line = lines[number]
        if not line.strip() or re.fullmatch(r"\d+ other arcs of the Liberty .* are not compared\.", line):
            continue
        if match := re.fullmatch(rf"FAIL: the view reads (\d+) port checks better than the timing by more than "
                                 rf"{NUMBER} ps, the worst:", line):
            failed = int(match.group(1))
        elif failed is not None and re.fullmatch(r"  \S+ (setup|hold|delay max|delay min) to \S+: view \S+, "
                                                 rf"STA \S+, better by {NUMBER}", line):
            worst.append(float(line.rsplit(" ", 1)[1]))
        else:
            raise Failure(f"{path}:{number + 1}: unparsed line: {line}")
    return {"path": path, "rows": rows, "tolerance": tolerance, "failed": failed, "worst": worst}


# HAND-OFF READ-BACK
def read_back(build, level, mode):
    path = build / "handoff" / "logs" / f"{level}.timing_{mode}.log"
    found = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("TIMING "):
            continue
        if match := re.fullmatch(rf"TIMING {mode} (\w+): worst setup slack {NUMBER} ps, "
                                 rf"worst hold slack {NUMBER} ps", line):
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif not line.startswith(f"TIMING {mode}: "):
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    return path, found


# CROSSINGS
# The report of scripts/crossing_timing.tcl: the worst path of each
# direction, check and corner between two clocks.
def read_crossings(path):
    crossings = {}
    for number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(rf"(\w+?)_to_(\w+)_(setup|hold)_(\w+) {NUMBER} ps, (\S+) to (\S+)", line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        start_clock, end_clock, check, corner, value, start, end = match.groups()
        crossings[(start_clock, end_clock, check, corner)] = {"slack": float(value), "start": start, "end": end}
    return crossings


# RESTRUCTUREDTEXT
def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            bullet = "   * -" if column == 0 else "     -"
            lines.append(f"{bullet} {cell}" if cell else bullet)
    return lines


def paragraph(text):
    words = text.split()
    lines = []
    line = ""
    for word in words:
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def block(lead, *tables):
    lines = paragraph(lead)
    for table in tables:
        lines += [""] + table
    return lines


def pin(name):
    return name.replace("$_DFF_P_", "").replace("$_DFF_N_", "")


def both_corners(function):
    return [function(corner) for corner in CORNERS]


# OUTLINE
def outline_table(build, run):
    top = StageReport(build / "teq_top" / "reports" / "floorplan.txt")
    tile = StageReport(build / "teq_tile" / "reports" / "floorplan.txt")
    dimensions = rf"{NUMBER} x {NUMBER} um"
    die_width, die_height = top.numbers("die", dimensions)
    top_core = top.numbers("core", dimensions)
    tile_width, tile_height = top.numbers("tile", dimensions)
    tile_core = tile.numbers("frozen_core", dimensions)
    strip, = top.numbers("south_strip", rf"{NUMBER} um")
    strip_area, = top.numbers("south_strip_area", rf"{NUMBER} um2")
    rows = [
        ["teq_top", f"{die_width:.3f} um", f"{die_height:.3f} um", f"{die_width * die_height:,.1f} um2",
         f"{top_core[0]:.3f} x {top_core[1]:.3f} um"],
        ["teq_tile (each of 16)", f"{tile_width:.3f} um", f"{tile_height:.3f} um",
         f"{tile_width * tile_height:,.1f} um2", f"{tile_core[0]:.3f} x {tile_core[1]:.3f} um"],
    ]
    lead = (f"Generated by ``make integration-tables`` ({GENERATOR}) from the floorplan reports of run {run}. "
            f"The south strip of that floorplan is {strip:.3f} um deep, {strip_area:,.1f} um2.")
    return block(lead, list_table(f"Outline, run {run}", ["level", "die width", "die height", "die area", "core"],
                                  rows))


# CLOCK INSERTION
def clock_table(build, run):
    final = StageReport(build / "teq_top" / "reports" / "final.txt")
    eco = StageReport(build / "teq_top" / "reports" / "eco.txt")
    flat = {corner: read_flat(build, corner) for corner in CORNERS}
    signoff = signoff_figures(build, "teq_top")
    latency = rf"mean {NUMBER} ps, {NUMBER} to {NUMBER} ps"

    def final_latency(clock, corner):
        return final.numbers(f"{clock}_latency_{corner}", latency)

    mismatch = dict(zip(CORNERS, eco.numbers("clk_mismatch_after", rf"{NUMBER} / {NUMBER} ps")))
    registers, = eco.numbers("clk_trim_registers", r"(\d+) at the tile boundary")
    def signoff_mean(clock):
        return both_corners(lambda c: ps(1000 * figure(signoff, f"clock_arrival_{clock}_func_{c}_ns")))

    rows = [
        ["top's clk registers, mean", *both_corners(lambda c: ps(final_latency("clk", c)[0])), "final stage"],
        ["top's clk registers, mean", *both_corners(lambda c: ps(flat[c]["top"])), "flat"],
        ["top's clk registers, mean", *signoff_mean("clk"), "sign-off"],
        ["top's clk registers, spread", *both_corners(lambda c: spread(*final_latency("clk", c)[1:])),
         "final stage"],
        ["tiles' registers", *both_corners(lambda c: spread(*final.numbers(f"tile_latency_{c}",
                                                                             rf"{NUMBER} to {NUMBER} ps"))),
         "final stage, tile views"],
        ["tiles' registers", *both_corners(lambda c: spread(*flat[c]["tiles"])), "flat"],
        ["tiles' registers after the top's clk registers, by their means",
         *both_corners(lambda c: signed(final.numbers(f"tiles_to_top_skew_{c}", rf"{NUMBER} ps")[0])),
         "final stage, tile views"],
        [f"tiles' registers after the top's {registers:.0f} registers at the tile boundary, by their means",
         *both_corners(lambda c: signed(mismatch[c])), "ECO stage, after the clk trim, tile views"],
        ["a tile and the top's clk registers, worst", *both_corners(lambda c: ps(flat[c]["tile_to_top"])), "flat"],
        ["neighbouring tiles, worst pair",
         *both_corners(lambda c: ps(abs(final.numbers(f"neighbour_skew_{c}", rf"{NUMBER} ps, tile \d+ to \d+")[0]))),
         "final stage, tile views"],
        ["neighbouring tiles, worst pair", *both_corners(lambda c: ps(flat[c]["neighbours"])), "flat"],
        ["top's axi_clk registers, mean", *both_corners(lambda c: ps(final_latency("axi_clk", c)[0])),
         "final stage"],
        ["top's axi_clk registers, mean", *signoff_mean("axi_clk"), "sign-off"],
        ["top's axi_clk registers, spread", *both_corners(lambda c: spread(*final_latency("axi_clk", c)[1:])),
         "final stage"],
        ["top's axi_clk registers after the top's clk registers, by their means",
         *both_corners(lambda c: signed(final.numbers(f"axi_clk_to_clk_skew_{c}", rf"{NUMBER} ps")[0])),
         "final stage"],
    ]
    lead = (f"Generated by ``make integration-tables`` ({GENERATOR}) from run {run}'s final and ECO stage "
            f"reports of the top, its flat timing (func mode) and the top's sign-off ({verdicts(build, ['teq_top'])}). "
            f"In the rows that read "
            f"after, a positive figure means later.")
    return block(lead, list_table(f"Insertion delay from the clock pins, run {run}",
                                  ["sinks", "SS", "FF", "basis"], rows))


# CROSSING MARGINS
# An axi_clk that arrives later than clk at the pins takes from the axi_clk
# to clk setup and the clk to axi_clk hold, one that arrives earlier from
# the other two.
def crossing_table(path, run):
    if path is None:
        raise Failure("no crossing report given (--crossings)")
    crossings = read_crossings(path)
    directions = [("axi_clk", "clk"), ("clk", "axi_clk")]
    rows = []
    for start_clock, end_clock in directions:
        for check in ("setup", "hold"):
            for corner in CORNERS:
                key = (start_clock, end_clock, check, corner)
                if key not in crossings:
                    raise Failure(f"{path}: no {check} figure from {start_clock} to {end_clock} at {corner}")
                found = crossings[key]
                rows.append([f"{start_clock} to {end_clock}", f"{check}, {corner}", signed(found["slack"]),
                             f"{pin(found['start'])} to {pin(found['end'])}"])
    extra = sorted(set(crossings) - {(a, b, c, d) for a, b in directions for c in ("setup", "hold") for d in CORNERS})
    if extra:
        raise Failure(f"{path}: figures of other clocks or corners: {extra[:3]}")

    def limit(word, pairs):
        value, key = min(((crossings[key]["slack"], key) for key in pairs), key=lambda item: item[0])
        start_clock, end_clock, check, corner = key
        if value <= 0:
            return f"leave axi_clk no room to {word} clk ({start_clock} to {end_clock} {check} at {corner})"
        return f"let axi_clk {word} clk by at most {value:.1f} ps ({start_clock} to {end_clock} {check} at {corner})"

    lag = limit("lag", [("axi_clk", "clk", "setup", c) for c in CORNERS]
                + [("clk", "axi_clk", "hold", c) for c in CORNERS])
    lead_limit = limit("lead", [("clk", "axi_clk", "setup", c) for c in CORNERS]
                       + [("axi_clk", "clk", "hold", c) for c in CORNERS])
    lead = (f"Generated by ``make integration-tables`` ({GENERATOR}) from a timing query of run {run}'s final "
            f"database of the top (scripts/crossing_timing.tcl with the tile views, the final stage's SPEF and "
            f"the functional constraints, the worst path of each direction and check). At our pins these "
            f"margins {lag}, and {lead_limit}.")
    return block(lead, list_table(f"Crossing margins, run {run} final database (tile views)",
                                  ["direction", "check", "margin", "worst path"], rows))


# FLAT TIMING AT THE TILE BOUNDARY
def flat_table(build, run):
    flat = {corner: read_flat(build, corner) for corner in CORNERS}

    def hop_cells(select):
        cells = []
        for corner in CORNERS:
            hops = select(flat[corner]["hops"])
            for check in ("setup", "hold"):
                values = [hop[check] for hop in hops]
                if None in values:
                    cells.append("no path")
                else:
                    worst = min(hops, key=lambda hop: hop[check])
                    where = f" ({worst['name']})" if len(hops) > 1 else ""
                    cells.append(signed(worst[check]) + where)
        return cells

    def skews(select):
        return [ps(max(abs(hop["skew"]) for hop in select(flat[corner]["hops"]))) for corner in CORNERS]

    groups = [
        ("chain start to tile 0", lambda hops: [hop for hop in hops if hop["start"] == "chain start"]),
        ("between tiles, worst of 15", lambda hops: [hop for hop in hops
                                                    if "chain" not in hop["start"] and "chain" not in hop["end"]]),
        ("tile 15 to the chain end", lambda hops: [hop for hop in hops if hop["end"] == "chain end"]),
    ]
    for name, select in groups:
        for corner in CORNERS:
            if not select(flat[corner]["hops"]):
                raise Failure(f"{flat[corner]['path']}: no hop {name}")
    rows = [[name, *hop_cells(select), *skews(select)] for name, select in groups]
    whole = []
    for corner in CORNERS:
        for check in ("setup", "hold"):
            value = flat[corner]["worst"][check]["slack"]
            whole.append("no path" if value is None else signed(value))
    rows.append(["whole block", *whole, "", ""])
    verdicts = ", ".join(f"{flat[corner]['verdict']} at {corner}" for corner in CORNERS)
    holds = "; ".join(f"at {corner} {pin(flat[corner]['worst']['hold']['start'])} to "
                      f"{pin(flat[corner]['worst']['hold']['end'])}" for corner in CORNERS)
    lead = (f"Generated by ``make integration-tables`` ({GENERATOR}) from run {run}'s flat timing "
            f"(func mode, {verdicts}). The clock skew is the capturing group's arrival less the launching one's, "
            f"largest in size. The worst hold of the whole block runs {holds}.")
    return block(lead, list_table(f"Flat timing at the tile boundaries, run {run}",
                                  ["hop", "setup, SS", "hold, SS", "setup, FF", "hold, FF", "clock skew, SS",
                                   "clock skew, FF"], rows))


# LIBERTY AGAINST EACH LEVEL'S OWN TIMING
def liberty_table(build, run):
    rows = []
    largest = None
    failed = []
    tolerance = None
    for level in LEVELS:
        check = read_liberty_check(build, level)
        tolerance = check["tolerance"]
        if check["failed"] is not None:
            failed.append(f"{level} ({check['failed']} port checks, up to {max(check['worst'], default=0):.1f} ps)")
        for row in check["rows"]:
            rows.append([level, row["group"], row["clock"], row["check"], row["port"], f"{row['view']:.1f} ps",
                         f"{row['timing']:.1f} ps", f"{round(row['better'], 1) + 0.0:.1f} ps"])
            if largest is None or row["better"] > largest[0]:
                largest = (row["better"], level, row["group"], row["check"])
    verdict = (f"The check failed on {' and '.join(failed)}." if failed else
               f"No port of either level reads more than {tolerance:g} ps better than the level's own timing. "
               f"The most that any port reads better is {largest[0]:.1f} ps ({largest[1]}, {largest[2]}, "
               f"{largest[3]}).")
    lead = (f"Generated by ``make integration-tables`` ({GENERATOR}) from the port check of run {run}'s "
            f"``make handoff``. Each row gives the group's worst port by the level's own timing, and how much "
            f"better than that timing the view reads any port of the group. {verdict}")
    return block(lead, list_table(f"SS Liberty against the level's own timing, run {run}",
                                  ["level", "port group", "clock", "check", "worst port", "view", "own timing",
                                   "better by"], rows))


# READ-BACK AGAINST SIGN-OFF
def readback_table(build, run):
    rows = []
    largest = 0.0
    for level in LEVELS:
        signoff = signoff_figures(build, level)
        for mode in ("func", "shift"):
            path, found = read_back(build, level, mode)
            for corner in ("SS", "TT", "FF"):
                if corner not in found:
                    raise Failure(f"{path}: no line TIMING {mode} {corner}")
                setup, hold = found[corner]
                signoff_setup = 1000 * figure(signoff, f"setup_slack_{mode}_{corner}_ns")
                signoff_hold = 1000 * figure(signoff, f"hold_slack_{mode}_{corner}_ns")
                largest = max(largest, abs(setup - signoff_setup), abs(hold - signoff_hold))
                rows.append([level, mode, corner, signed(setup), signed(signoff_setup), signed(hold),
                             signed(signoff_hold)])
    lead = (f"Generated by ``make integration-tables`` ({GENERATOR}) from run {run}'s ``make handoff`` "
            f"read-back and each level's sign-off ({verdicts(build, LEVELS)}). The two differ by at most "
            f"{largest:.1f} ps.")
    return block(lead, list_table(f"Hand-off read-back against sign-off, run {run}",
                                  ["level", "mode", "corner", "setup, read-back", "setup, sign-off",
                                   "hold, read-back", "hold, sign-off"], rows))


# PINS
# Run's pin reports against the frozen copies in doc/: the same pins in the
# same order, each on the same layer and edge. An edge is read from the
# pins themselves, the lowest and highest rows first, then the outer columns.
def read_pins(path):
    pins = []
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or line == "pin layer x_um y_um":
            continue
        match = re.fullmatch(rf"(\S+) (M\d+) {NUMBER} {NUMBER}", line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        pins.append({"name": match.group(1), "layer": match.group(2), "x": float(match.group(3)),
                     "y": float(match.group(4))})
    if not pins:
        raise Failure(f"{path}: no pins")
    xs = [pin["x"] for pin in pins]
    ys = [pin["y"] for pin in pins]
    for pin in pins:
        if pin["y"] == min(ys):
            pin["edge"] = "south"
        elif pin["y"] == max(ys):
            pin["edge"] = "north"
        elif pin["x"] == max(xs):
            pin["edge"] = "east"
        elif pin["x"] == min(xs):
            pin["edge"] = "west"
        else:
            raise Failure(f"{path}: {pin['name']} at {pin['x']}, {pin['y']} is on no edge")
    return pins


def pins_table(build, document, run):
    rows = []
    counts = []
    for level in ("teq_top", "teq_tile"):
        report = build / level / "reports" / "pin_order.txt"
        frozen_path = document.parent / f"{level}_pin_order.txt"
        pins = read_pins(report)
        frozen = read_pins(frozen_path)
        if len(pins) != len(frozen):
            raise Failure(f"{report}: {len(pins)} pins, {frozen_path} has {len(frozen)}")
        for pin, kept in zip(pins, frozen):
            if (pin["name"], pin["layer"], pin["edge"]) != (kept["name"], kept["layer"], kept["edge"]):
                raise Failure(f"{report}: {pin['name']} on {pin['layer']} at the {pin['edge']} edge, where "
                              f"{frozen_path} has {kept['name']} on {kept['layer']} at the {kept['edge']} edge")
        counts.append(f"{len(pins)} of {level}")
        sides = []
        for pin in pins:
            if (pin["edge"], pin["layer"]) not in sides:
                sides.append((pin["edge"], pin["layer"]))
        for edge, layer in sides:
            group = [pin for pin in pins if (pin["edge"], pin["layer"]) == (edge, layer)]
            along, across = ("x", "y") if edge in ("south", "north") else ("y", "x")
            low = min(pin[along] for pin in group)
            high = max(pin[along] for pin in group)
            rows.append([level, edge, layer, str(len(group)), f"{along} = {low:.3f} to {high:.3f} um",
                         f"{across} = {group[0][across]:.3f} um"])
    lead = (f"Generated by ``make integration-tables`` ({GENERATOR}) from run {run}'s pin reports, which "
            f"list the pins ({' and '.join(counts)}) in the frozen order, each on its frozen layer and edge.")
    return block(lead, list_table(f"Pin positions, run {run}", ["level", "edge", "layer", "pins", "along the edge",
                                                              "across"], rows))


# SCAN CHAINS
# Chains 0 to 3 are the tile chains of the same number, passed from tile to
# tile, and the top's scan stage stitches the top's own flops into the
# chains that follow.
def scan_table(build, run):
    tile = StageReport(build / "teq_tile" / "reports" / "scan.txt")
    top = StageReport(build / "teq_top" / "reports" / "scan.txt")
    tile_chains = [key for key in tile.values if re.fullmatch(r"chain_\d+", key)]
    top_chains = [key for key in top.values if re.fullmatch(r"chain_\d+", key)]
    if not tile_chains or not top_chains:
        raise Failure(f"{tile.path if not tile_chains else top.path}: no chain lines")
    rows = []
    for key in tile_chains:
        flops, = tile.numbers(key, r"(\d+) flops")
        rows.append([key.removeprefix("chain_"), "clk", f"{16 * flops:,.0f}",
                     f"the tile chain of the same number in all 16 tiles, {flops:.0f} flops a tile"])
    for key in top_chains:
        match = re.fullmatch(r"(\d+) (\w+) flops, last \S+", top.values[key])
        if not match:
            raise Failure(f"{top.path}: unparsed line: {key} {top.values[key]}")
        length, = top.numbers(f"{key}_length", r"(\d+) um")
        rows.append([key.removeprefix("chain_"), match.group(2), f"{int(match.group(1)):,}",
                     f"the top's {match.group(2)} flops, {length / 1000:.1f} mm of chain wire"])
    lead = (f"Generated by ``make integration-tables`` ({GENERATOR}) from the scan stage reports of run {run}.")
    return block(lead, list_table(f"Chains of run {run}", ["chain", "clock", "flops", "path"], rows))


# STATIC IR DROP
def ir_table(build, run):
    rows = []
    worst = []
    shares = []
    for level in LEVELS:
        source = signoff_figures(build, level)
        path = source[0]
        report = json.loads(path.read_text())
        items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("ir", {})
                 .get("items", [])}
        measured = []
        share = None
        level_worst = 0.0
        for net in ("VDD", "VSS"):
            text = items.get(f"drop/{net}")
            if text is None:
                raise Failure(f"{path}: no ir item drop/{net}")
            match = re.match(rf"{NUMBER} % \(at most {NUMBER}\), {NUMBER} mV", text)
            if not match:
                raise Failure(f"{path}: unparsed ir item drop/{net}: {text}")
            percent, share, millivolts = (float(value) for value in match.groups())
            level_worst = max(level_worst, percent)
            measured.append(f"{percent:.2f}% {net} ({millivolts:.1f} mV)")
        worst.append(level_worst)
        shares.append(share)
        rows.append([level, f"{share:g}%", ", ".join(measured), f"{figure(source, 'power_mw'):.2f} mW"])
    rows.append(["sum", f"{sum(shares):g}%", f"{sum(worst):.2f}%", ""])
    lead = (f"Generated by ``make integration-tables`` ({GENERATOR}) from the sign-off of both levels in run "
            f"{run} ({verdicts(build, LEVELS)}). The sum adds the two worst figures, which lie at different places.")
    return block(lead, list_table(f"Static IR drop at TT on the workload, run {run}",
                                  ["level", "share", "measured", "power"], rows))


# SHIFT MODE
def shift_table(build, run):
    rows = []
    for level in LEVELS:
        source = signoff_figures(build, level)
        rows.append([level, signed(1000 * figure(source, "setup_slack_shift_SS_ns")),
                     *[signed(1000 * figure(source, f"hold_slack_shift_{corner}_ns")) for corner in CORNERS]])
    lead = (f"Generated by ``make integration-tables`` ({GENERATOR}) from the sign-off of both levels in run "
            f"{run} ({verdicts(build, LEVELS)}). The top's figures rest on the tile views.")
    return block(lead, list_table(f"Shift mode timing, run {run}", ["level", "setup, SS", "hold, SS", "hold, FF"],
                                  rows))


# DOCUMENT
# Each table stands between its markers, which name the table and this
# script. Every marker pair of the document is filled, and a table without
# its markers fails.
BEGIN = re.compile(r"^\.\. BEGIN GENERATED (\w+), .*$")
TABLES = {
    "outline": lambda options: outline_table(options.build, options.run),
    "pin_positions": lambda options: pins_table(options.build, options.document, options.run),
    "scan_chains": lambda options: scan_table(options.build, options.run),
    "shift_timing": lambda options: shift_table(options.build, options.run),
    "ir_drop": lambda options: ir_table(options.build, options.run),
    "clock_insertion": lambda options: clock_table(options.build, options.run),
    "crossing_margins": lambda options: crossing_table(options.crossings, options.run),
    "flat_hops": lambda options: flat_table(options.build, options.run),
    "liberty_check": lambda options: liberty_table(options.build, options.run),
    "readback": lambda options: readback_table(options.build, options.run),
}


def fill(document, options):
    lines = document.read_text().splitlines()
    output = []
    found = []
    number = 0
    while number < len(lines):
        line = lines[number]
        output.append(line)
        number += 1
        match = BEGIN.fullmatch(line)
        if not match:
            if line.startswith(".. END GENERATED"):
                raise Failure(f"{document}:{number}: end marker without its begin marker")
            continue
        name = match.group(1)
        if name not in TABLES:
            raise Failure(f"{document}:{number}: unknown table {name}")
        if name in found:
            raise Failure(f"{document}:{number}: table {name} appears twice")
        end = f".. END GENERATED {name}"
        try:
            close = lines.index(end, number)
        except ValueError:
            raise Failure(f"{document}:{number}: no line '{end}'")
        found.append(name)
        if name in options.only or not options.only:
            output += [""] + TABLES[name](options) + [""]
        else:
            output += lines[number:close]
        output.append(end)
        number = close + 1
    missing = [name for name in TABLES if name not in found]
    if missing:
        raise Failure(f"{document}: no markers for {', '.join(missing)}")
    return "\n".join(output) + "\n", found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True, help="build folder of the run")
    parser.add_argument("--run", required=True, help="name of the run, for example r20")
    parser.add_argument("--crossings", type=Path, help="report of scripts/crossing_timing.tcl")
    parser.add_argument("--document", type=Path, required=True)
    parser.add_argument("--only", nargs="*", default=[], choices=sorted(TABLES), help="tables to make again")
    options = parser.parse_args()
    if not re.fullmatch(r"r\d+", options.run):
        sys.exit(f"integration tables: run '{options.run}' is not a run name such as r20")
    try:
        text, found = fill(options.document, options)
    except Failure as failure:
        sys.exit(f"integration tables FAIL: {failure}")
    options.document.write_text(text)
    made = [name for name in found if name in options.only or not options.only]
    print(f"INTEGRATION TABLES {', '.join(made)} of run {options.run} written to {options.document}")


if __name__ == "__main__":
    main()
