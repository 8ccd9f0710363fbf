#!/usr/bin/env python3
"""Checks that the two speed grades' inputs differ only in the clk period."""

import argparse
import copy
import json
import re
import sys
import tomllib
from pathlib import Path

GRADES = {"1125": 888.8, "1200": 833.3}
LEVELS = ("teq_tile", "teq_top")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(f"{'pass' if ok else 'FAIL'} {what}")
        if not ok:
            self.failures += 1


def load_toml(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def grade_name(level, grade, kind):
    if kind == "limits":
        return f"signoff/{level}.limits.toml" if grade == "1125" else f"signoff/{level}_1200.limits.toml"
    if kind == "design":
        return f"designs/{level}.json" if grade == "1125" else f"designs/{level}_1200.json"
    if kind == "config":
        return f"signoff/{level}.toml" if grade == "1125" else f"signoff/{level}_1200.toml"
    if kind == "eco":
        return f"signoff/{level}_eco.toml" if grade == "1125" else f"signoff/{level}_eco_1200.toml"
    return f"signoff/common/{level}_{grade}.toml"


# PARTITION BUDGETS
# The tile's hop and window shares, as constraints/teq_tile.func.sdc derives
# them from the period.
def tile_budgets(period):
    hop = round(0.6 * period)
    window = round(period - hop - 27 + 26)
    return {"hop": hop / 1000, "window": window / 1000}


def strip_periods(limits):
    limits = copy.deepcopy(limits)
    periods = []
    for clock in limits.get("timing", {}).get("clock", []):
        periods.append((clock["name"], clock.pop("period_ns")))
    return limits, periods


def check_limits(root, level, report):
    base, base_periods = strip_periods(load_toml(root / grade_name(level, "1125", "limits")))
    fast, fast_periods = strip_periods(load_toml(root / grade_name(level, "1200", "limits")))
    report.check(base == fast, f"{level}: limits equal apart from the clock periods")
    for (name, slow_period), (fast_name, fast_period) in zip(base_periods, fast_periods):
        if name == "*":
            report.check(slow_period == fast_period, f"{level}: shift period {slow_period} ns at both grades")
            continue
        scale = 2 if name == "axi_clk" else 1
        report.check(name == fast_name and abs(slow_period - scale * GRADES["1125"] / 1000) < 1e-9
                     and abs(fast_period - scale * GRADES["1200"] / 1000) < 1e-9,
                     f"{level}: {name} period {slow_period} / {fast_period} ns")


def check_design(root, level, report):
    base = json.loads((root / grade_name(level, "1125", "design")).read_text())
    fast = json.loads((root / grade_name(level, "1200", "design")).read_text())
    base_clocks = base.pop("clocks")
    fast_clocks = fast.pop("clocks")
    report.check(base == fast, f"{level}: design files equal apart from the clocks")
    for grade, clocks in (("1125", base_clocks), ("1200", fast_clocks)):
        for clock in clocks:
            scale = 2 if clock["port"] == "axi_clk" else 1
            period = scale * GRADES[grade] / 1000
            report.check(abs(clock["period_ns"] - period) < 1e-9 and abs(clock["target_ns"] - period) < 1e-9,
                         f"{level}: {clock['port']} at {grade} has period and target {period:.4f} ns")


def check_grade_files(root, level, report):
    parts = {grade: load_toml(root / grade_name(level, grade, "grade")) for grade in GRADES}
    for grade, part in parts.items():
        for mode in part.get("mode", []):
            value = mode.get("vars", {}).get("CLOCK_PERIOD_PS")
            report.check(value is not None and float(value) == GRADES[grade],
                         f"{level}: mode {mode['name']} at {grade} sets CLOCK_PERIOD_PS = {value}")
    stripped = {}
    for grade, part in parts.items():
        part = copy.deepcopy(part)
        for mode in part.get("mode", []):
            mode.get("vars", {}).pop("CLOCK_PERIOD_PS", None)
        budgets = tile_budgets(GRADES[grade])
        for port in part.get("timing", {}).get("port", []):
            for key in ("input_ns", "output_ns"):
                if key not in port:
                    continue
                figure = port[key][1]
                kind = "window" if port["name"] == "out_sample*" else "hop"
                report.check(level == "teq_tile" and abs(figure - budgets[kind]) < 1e-9,
                             f"{level}: {port['name']} {key} at {grade} is the {kind} share {budgets[kind]:.3f} ns")
                port[key] = [port[key][0], kind]
        stripped[grade] = part
    report.check(stripped["1125"] == stripped["1200"], f"{level}: grade files equal apart from the period and its shares")


def config_text(path, level, grade):
    text = path.read_text()
    text = text.replace(grade_name(level, grade, "limits"), "LIMITS")
    text = text.replace(grade_name(level, grade, "design"), "DESIGN")
    text = text.replace(grade_name(level, grade, "grade"), "GRADE")
    tile_run = "build/signoff/teq_tile" if grade == "1125" else "build/signoff/teq_tile_1200"
    return text.replace(f'tile_run = "{tile_run}"', 'tile_run = "TILE_RUN"')


def check_configs(root, level, report):
    for kind in ("config", "eco"):
        texts = {grade: config_text(root / grade_name(level, grade, kind), level, grade) for grade in GRADES}
        report.check(texts["1125"] == texts["1200"],
                     f"{level}: {grade_name(level, '1125', kind)} and {grade_name(level, '1200', kind)} equal apart from the grade's files")


def check_flow(root, report):
    text = (root / "flow/common/asap7.mk").read_text()
    for grade, period in GRADES.items():
        match = re.search(rf"^GRADE_PERIOD_{grade} := (\S+)$", text, re.M)
        report.check(match is not None and float(match.group(1)) == period,
                     f"flow: GRADE_PERIOD_{grade} = {match.group(1) if match else None}")
    for sdc in sorted((root / "constraints").glob("*.func.sdc")):
        figures = re.findall(r"^\s*(?:create_clock|set_max_delay)\b.*", sdc.read_text(), re.M)
        literal = [line for line in figures if re.search(r"-period\s+[0-9]|set_max_delay\s+[0-9]", line)]
        report.check(not literal, f"{sdc.relative_to(root)}: periods and reset bounds come from CLOCK_PERIOD_PS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=Path("."))
    root = parser.parse_args().root
    report = Report()
    try:
        for level in LEVELS:
            check_limits(root, level, report)
            check_design(root, level, report)
            check_grade_files(root, level, report)
            check_configs(root, level, report)
        check_flow(root, report)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        report.check(False, f"could not read the grade files: {error!r}")
    print("GRADES PASS" if report.failures == 0 else f"GRADES FAIL, {report.failures} failed")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
