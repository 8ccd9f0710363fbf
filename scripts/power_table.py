#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from decimal import Decimal, getcontext

# Sums are kept exact, so that the table adds up to the report to the last digit.
getcontext().prec = 80

HERE = os.path.dirname(os.path.abspath(__file__))
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
# Spare cells and their tie cells, named by the spare stage (flow/common/spares.tcl)
SPARE = re.compile(r"^spare_[^_]+_[^_]+_[^_]+$")

# FLOW-INSERTED CELLS
# A cell that is neither RTL-named nor flattened logic must match one of these
# names, so that a new kind of inserted cell stops the table instead of being
# counted as logic.
INSERTED_KINDS = [
    ("clock tree buffer", re.compile(r"^(clkbuf_|delaybuf_|(axi_)?clk_(trunk|delay|port_buffer))")),
    ("clock dummy load", re.compile(r"^clkload\d+$")),
    ("hold buffer", re.compile(r"^hold\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("scan buffer", re.compile(r"^scan_(en|in|out)_buffer")),
    ("repair buffer", re.compile(r"^(place|rebuffer|split|wire|load_slew|max_cap|max_length|fanout)\d+$")),
]
LOGIC_NAME = re.compile(r"^_\d+_$")

KIND_ORDER = [
    "register", "clock gate", "logic", "tie cell", "clock tree buffer", "clock dummy load",
    "repair buffer", "hold buffer", "port buffer", "scan buffer", "tile instance",
    "fill", "decap", "tap and end cap",
]


def fail(message):
    sys.exit(f"power_table: {message}")


def plain(name):
    return name.replace("\\", "")


# REGISTER UNITS
# Each level names the unit of a register, and the unit that owns the logic in
# front of its data pin where that differs: the Booth tree belongs to its
# multiplier, not to the product registers, and the final adder to its
# phase's sum stage, not to out_sum_q.
class TileUnits:
    shared_families = [
        (re.compile(r"^phase\[\d+\]\.(?:slot|group)\[\d+\]\.u_mul$"), "u_mul"),
        (re.compile(r"^phase\[\d+\]\.u_sum_stage$"), "u_sum_stage"),
    ]
    groups = [
        ("phase[*].slot[*].u_mul", re.compile(r"^phase\[\d+\]\.slot\[\d+\]\.u_mul$")),
        ("phase[*].group[*].u_mul", re.compile(r"^phase\[\d+\]\.group\[\d+\]\.u_mul$")),
        ("phase[*].u_sum_stage", re.compile(r"^phase\[\d+\]\.u_sum_stage$")),
    ]

    def __init__(self, registers):
        phases = {m.group(1) for name in registers
                  for m in [re.match(r"^phase\[(\d+)\]\.u_sum_stage\.", name)] if m}
        out_sum = [name for name in registers if name.startswith("out_sum_q[")]
        if not phases or not out_sum or len(out_sum) % len(phases):
            fail(f"tile registers give {len(phases)} phases and {len(out_sum)} out_sum_q bits")
        self.lane_width = len(out_sum) // len(phases)

    def unit(self, name):
        """Register unit and the unit of the logic in front of its data pin."""
        m = re.match(r"^(phase\[\d+\]\.(?:slot|group)\[\d+\]\.u_mul)\.product_(sum|carry)_q\[", name)
        if m:
            return "product registers", m.group(1)
        m = re.match(r"^(phase\[\d+\]\.u_sum_stage)\.", name)
        if m:
            return m.group(1), m.group(1)
        m = re.match(r"^out_sum_q\[(\d+)\]", name)
        if m:
            return "partial-sum registers", f"phase[{int(m.group(1)) // self.lane_width}].u_sum_stage"
        if name.startswith("in_sum_q["):
            return "partial-sum registers", "partial-sum registers"
        for prefix in ("u_window", "u_tap_bank"):
            if name.startswith(prefix + "."):
                return prefix, prefix
        if name.startswith("u_ctrl_pipe.") or re.match(r"^(rst_q|product_clear_q|sum_valid_q)\b", name):
            return "control", "control"
        fail(f"no tile unit for register {name}")

    def order(self, unit):
        m = re.match(r"^phase\[(\d+)\]\.(?:slot|group)\[(\d+)\]\.u_mul$", unit)
        if m:
            return (2, int(m.group(1)), int(m.group(2)))
        m = re.match(r"^phase\[(\d+)\]\.u_sum_stage$", unit)
        if m:
            return (4, int(m.group(1)), 0)
        fixed = {"u_window": 0, "u_tap_bank": 1, "product registers": 3,
                 "partial-sum registers": 5, "control": 6}
        if unit in fixed:
            return (fixed[unit], 0, 0)
        return None


class TopUnits:
    shared_families = []
    groups = [("u_update and its units", re.compile(r"^u_update(\.|$)"))]

    def __init__(self, registers):
        pass

    def unit(self, name):
        parts = re.split(r"\.(?![^\[]*\])", name)
        if len(parts) == 1:
            unit = "top"
        elif parts[0] == "u_update" and len(parts) > 2 and parts[1].startswith("u_"):
            unit = f"u_update.{parts[1]}"
        else:
            unit = parts[0]
        return unit, unit

    def order(self, unit):
        fixed = ["u_chain_start", "tiles", "u_chain_end", "u_meter", "u_band_store", "u_update",
                 "u_update.u_fit", "u_update.u_shape", "u_update.u_synth", "u_update.u_multiplier",
                 "u_core_ctrl", "u_axi_regs", "u_core_reset_sync", "u_axi_reset_sync", "top"]
        if unit in fixed:
            return (fixed.index(unit), 0, 0)
        return None


LEVELS = {"teq_tile": TileUnits, "teq_top": TopUnits}


# INPUTS
def read_power(path):
    if not os.path.isfile(path):
        fail(f"no power report {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unreadable line: {line.rstrip()}")
            try:
                values = [Decimal(field) for field in fields[2:]]
            except ArithmeticError:
                fail(f"{path}:{number}: unreadable number: {line.rstrip()}")
            if any(not value.is_finite() for value in values):
                fail(f"{path}:{number}: non-finite power: {line.rstrip()}")
            # The report's parts miss its total by up to about 1e-7 of it, as
            # single-precision sums do, so a row is held to 1e-6.
            if abs(sum(values[:3]) - values[3]) > Decimal("1e-6") * abs(values[3]) + Decimal("1e-20"):
                fail(f"{path}:{number}: components do not add up to total_w")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def database_of(power_path):
    script = os.path.join(os.path.dirname(power_path), "power.tcl")
    if not os.path.isfile(script):
        fail(f"no {script} to name the database, and no --odb given")
    with open(script) as handle:
        m = re.search(r'^set ::so::odb "([^"]+)"', handle.read(), re.M)
    if not m:
        fail(f"{script} names no database")
    return m.group(1)


def read_connectivity(odb, openroad):
    if not os.path.isfile(odb):
        fail(f"no database {odb}")
    with tempfile.TemporaryDirectory() as scratch:
        dump = os.path.join(scratch, "connectivity.txt")
        env = dict(os.environ, POWER_ODB=odb, POWER_CONNECTIVITY=dump)
        run = subprocess.run(
            [openroad, "-threads", "4", "-no_init", "-no_splash", "-exit",
             os.path.join(HERE, "power_connectivity.tcl")],
            env=env, capture_output=True, text=True)
        if run.returncode != 0 or "CONNECTIVITY WRITTEN" not in run.stdout:
            fail(f"connectivity dump of {odb} failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(dump) as handle:
            lines = handle.read().splitlines()

    design = None
    instances = {}
    current = None
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if fields[0] == "design" and len(fields) == 2:
            design = fields[1]
        elif fields[0] == "instance" and len(fields) == 4:
            name = plain(fields[1])
            if name in instances:
                fail(f"database instance {name} appears twice")
            current = {"master": fields[2], "type": fields[3], "pins": []}
            instances[name] = current
        elif fields[0] == "pin" and len(fields) == 4 and current is not None:
            current["pins"].append((fields[1], fields[2], fields[3]))
        else:
            fail(f"connectivity line {number} unreadable: {line}")
    if design not in LEVELS:
        fail(f"design {design} of {odb} is neither {' nor '.join(LEVELS)}")
    return design, instances


# KINDS
def kind_of(name, cell):
    master, cell_type = cell["master"], cell["type"]
    if SPARE.match(name):
        return "spare"
    if cell_type == "BLOCK":
        return "tile instance"
    if cell_type == "FILLER":
        return "decap" if master.startswith("DECAP") else "fill"
    if cell_type in ("CORE_WELLTAP", "ENDCAP") or cell_type.startswith("ENDCAP"):
        return "tap and end cap"
    if CLOCK_GATE.match(master):
        return "clock gate"
    if SEQUENTIAL.match(master):
        return "register"
    if TIE.match(master):
        return "tie cell"
    for kind, pattern in INSERTED_KINDS:
        if pattern.match(name):
            return kind
    if LOGIC_NAME.match(name) or "." in name:
        return "logic"
    fail(f"no kind for instance {name} ({master})")


# CONNECTIVITY RULE
# A cell belongs to the unit that owns the registers its output reaches through
# logic alone, and a cell that reaches registers of several units is shared by
# them. A cell that reaches no register takes the units of the registers that
# drive it, and failing that the units that its input nets reach, which places
# clock dummy loads with the flops on their net. Scan pins count only for a
# cell that reaches no other register pin, because the flop's true output
# drives both the next stage's logic and the next flop's scan input.
SCAN_PINS = {"SI", "SE"}
class Graph:
    def __init__(self, instances, kinds, units):
        self.instances = instances
        self.kinds = kinds
        self.units = units
        self.sinks = defaultdict(list)
        self.driver = {}
        for name, cell in instances.items():
            for pin, direction, net in cell["pins"]:
                if not net:
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = name
                elif direction == "INPUT":
                    self.sinks[net].append((name, pin))
                else:
                    fail(f"pin {name}/{pin} is {direction}")
        self.forward_cache = {}
        self.backward_cache = {}

    def endpoint(self, name):
        return self.kinds[name] in ("register", "clock gate", "tile instance")

    def sink_unit(self, name, pin):
        register_unit, logic_unit = self.units[name]
        if pin == "D":
            return (logic_unit, False)
        return (register_unit, pin in SCAN_PINS)

    def outputs(self, name):
        return [net for pin, direction, net in self.instances[name]["pins"] if direction == "OUTPUT" and net]

    def inputs(self, name):
        return [net for pin, direction, net in self.instances[name]["pins"] if direction == "INPUT" and net]

    def reach(self, start, cache, step):
        # Iterative depth-first walk, since clock and buffer chains run deeper
        # than Python's recursion limit.
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in cache:
                continue
            links, found = step(name)
            pending = [link for link in links if link not in cache]
            if pending and not expanded:
                if name in visiting:
                    fail(f"combinational loop through {name}")
                visiting.add(name)
                stack.append((name, True))
                stack.extend((link, False) for link in pending)
                continue
            result = set(found)
            for link in links:
                result |= cache.get(link, set())
            cache[name] = frozenset(result)
            visiting.discard(name)
        return cache[start]

    def forward_step(self, name):
        links, found = [], set()
        for net in self.outputs(name):
            for sink, pin in self.sinks.get(net, []):
                if self.endpoint(sink):
                    found.add(self.sink_unit(sink, pin))
                else:
                    links.append(sink)
        return links, found

    def backward_step(self, name):
        links, found = [], set()
        for net in self.inputs(name):
            source = self.driver.get(net)
            if source is None:
                continue
            if self.endpoint(source):
                found.add((self.units[source][0], False))
            else:
                links.append(source)
        return links, found

    def forward(self, name):
        return self.reach(name, self.forward_cache, self.forward_step)

    def backward(self, name):
        return self.reach(name, self.backward_cache, self.backward_step)

    def served(self, name):
        for found in (self.forward(name), self.backward(name), self.siblings(name)):
            functional = {unit for unit, scan in found if not scan}
            if functional:
                return functional
            if found:
                return {unit for unit, scan in found}
        return set()

    def siblings(self, name):
        found = set()
        for net in self.inputs(name):
            for sink, pin in self.sinks.get(net, []):
                if sink == name:
                    continue
                if self.endpoint(sink):
                    found.add(self.sink_unit(sink, pin))
                else:
                    found |= self.forward(sink)
        return found


def shared_name(found, level_units):
    # Members of a repeated unit are counted, not named, to keep one row for
    # a fan-out such as the window's to several multipliers. Past four names,
    # mostly clock tree cells near the root, only the number of units is given.
    families = defaultdict(int)
    named = []
    for unit in found:
        for pattern, family in level_units.shared_families:
            if pattern.match(unit):
                families[family] += 1
                break
        else:
            named.append(unit)
    parts = sorted(named, key=lambda unit: unit_key(level_units, unit))
    parts += [f"{count} {family}" for family, count in sorted(families.items())]
    if len(parts) > 4:
        return f"shared, {len(found)} units"
    return "shared " + ", ".join(parts)


def unit_key(level_units, unit):
    position = level_units.order(unit)
    if position is not None:
        return (0, position, unit)
    if unit == "shared, other":
        return (1, (1,), unit)
    if unit.startswith("shared"):
        return (1, (0,), unit)
    return (2, (), unit)


def format_mw(value):
    return f"{value * 1000:.6f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--run", required=True, help="run name for the table's first line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--power", help="instances.tsv, by default the level's sign-off power report")
    parser.add_argument("--odb", help="routed database, by default the one the power run read")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    power_path = args.power or os.path.join(args.build, "signoff", args.level, "power", "instances.tsv")
    power = read_power(power_path)
    odb = args.odb or database_of(power_path)
    design, instances = read_connectivity(odb, args.openroad)
    if design != args.level:
        fail(f"database {odb} holds {design}, not {args.level}")

    # MATCH REPORT AND DATABASE
    kinds = {name: kind_of(name, cell) for name, cell in instances.items()}
    physical = {"fill", "decap", "tap and end cap"}
    only_report = sorted(set(power) - set(instances))
    only_database = sorted(set(instances) - set(power))
    unpowered = [name for name in only_database if kinds[name] in physical]
    missing = [name for name in only_database if kinds[name] not in physical]
    if only_report:
        fail(f"{len(only_report)} instances in {power_path} are not in {odb}: {' '.join(only_report[:10])}")
    if missing:
        fail(f"{len(missing)} instances of {odb} are not in {power_path}: {' '.join(missing[:10])}")
    for name, (cell, _) in power.items():
        if cell != instances[name]["master"]:
            fail(f"{name} is {cell} in the power report and {instances[name]['master']} in the database")

    # UNITS
    registers = [name for name in instances if kinds[name] in ("register", "clock gate")]
    level_units = LEVELS[design](registers)
    units = {}
    for name in instances:
        if kinds[name] in ("register", "clock gate"):
            units[name] = level_units.unit(name)
        elif kinds[name] == "tile instance":
            units[name] = ("tiles", "tiles")
    graph = Graph(instances, kinds, units)

    rows = defaultdict(lambda: [0, Decimal(0), Decimal(0), Decimal(0), Decimal(0)])
    for name in instances:
        kind = kinds[name]
        if kind in physical:
            unit = "none"
        elif kind == "spare":
            unit = "spares"
        elif name in units:
            unit = units[name][0]
        else:
            found = graph.served(name)
            if not found:
                unit = "ports"
            elif len(found) == 1:
                unit = next(iter(found))
            else:
                unit = shared_name(found, level_units)
                sources = {source for source, _ in graph.backward(name)}
                if len(sources) == 1:
                    unit += f" from {next(iter(sources))}"
        values = power[name][1] if name in power else [Decimal(0)] * 4
        row = rows[(unit, kind)]
        row[0] += 1
        for i in range(4):
            row[i + 1] += values[i]

    def add(target, row):
        target[0] += row[0]
        for i in range(1, 5):
            target[i] += row[i]

    total = sum((values[3] for _, values in power.values()), Decimal(0))
    if total <= 0:
        fail(f"{power_path} totals {total} W")

    # SMALL SHARED ROWS
    # Shared rows below 0.01% of the level are folded into one row per kind,
    # which keeps the table readable and leaves the totals as they are.
    for unit, kind in list(rows):
        if unit.startswith("shared") and unit != "shared, other" and rows[(unit, kind)][4] < total / 10000:
            add(rows[("shared, other", kind)], rows.pop((unit, kind)))

    # AGGREGATES
    by_unit = defaultdict(lambda: [0, Decimal(0), Decimal(0), Decimal(0), Decimal(0)])
    by_kind = defaultdict(lambda: [0, Decimal(0), Decimal(0), Decimal(0), Decimal(0)])
    by_group = defaultdict(lambda: [0, Decimal(0), Decimal(0), Decimal(0), Decimal(0)])
    level = [0, Decimal(0), Decimal(0), Decimal(0), Decimal(0)]
    for (unit, kind), row in rows.items():
        add(by_unit[unit], row)
        add(by_kind[kind], row)
        add(level, row)
        for group, pattern in level_units.groups:
            if pattern.match(unit):
                add(by_group[group], row)

    # CHECK THE TOTALS
    report = [len(instances)] + [sum((values[i] for _, values in power.values()), Decimal(0)) for i in range(4)]
    for name, table in [("rows", list(rows.values())), ("units", list(by_unit.values())),
                        ("kinds", list(by_kind.values())), ("level", [level])]:
        sums = [sum((row[i] for row in table), Decimal(0)) for i in range(5)]
        if sums != report:
            fail(f"the table's {name} add up to {sums[0]} cells and {sums[4]} W, "
                 f"the report to {report[0]} cells and {report[4]} W")

    # TABLE
    def line(unit, kind, row):
        share = row[4] / total * 100
        return "\t".join([unit, kind, str(row[0]), *(format_mw(value) for value in row[1:]), f"{share:.3f}"])

    def kind_key(kind):
        return KIND_ORDER.index(kind) if kind in KIND_ORDER else len(KIND_ORDER)

    power_name = os.path.relpath(power_path, args.build) if not args.power else power_path
    odb_name = os.path.relpath(odb, args.build) if odb.startswith(os.path.abspath(args.build)) else odb
    out = [
        f"# generated by scripts/power_table.py from run {args.run}: {power_name} "
        f"({len(power)} instances, {format_mw(total)} mW) and {odb_name}",
    ]
    if design == "teq_top":
        tiles = sorted({instances[name]["master"] for name in instances if kinds[name] == "tile instance"})
        for master in tiles:
            tile_power_path = os.path.join(args.build, "signoff", master, "power", "instances.tsv")
            tile_total = sum((values[3] for _, values in read_power(tile_power_path).values()), Decimal(0))
            count = sum(1 for name in instances if instances[name]["master"] == master)
            out.append(f"# the {count} {master} instances draw no power in this report, and "
                       f"{count} x {format_mw(tile_total)} mW = {format_mw(count * tile_total)} mW "
                       f"in their own run's report")
    if unpowered:
        out.append(f"# {len(unpowered)} fill, decap and tap cells of the database are not in the report")
    out.append("\t".join(["unit", "kind", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]))
    for unit, kind in sorted(rows, key=lambda key: (unit_key(level_units, key[0]), kind_key(key[1]))):
        out.append(line(unit, kind, rows[(unit, kind)]))
    for unit in sorted(by_unit, key=lambda unit: unit_key(level_units, unit)):
        out.append(line(unit, "all", by_unit[unit]))
    for group, _ in level_units.groups:
        if group in by_group:
            out.append(line(group, "all", by_group[group]))
    for kind in sorted(by_kind, key=kind_key):
        out.append(line("all", kind, by_kind[kind]))
    out.append(line("all", "all", level))

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for name in unpowered:
        print(f"not in report: {name} ({instances[name]['master']})")
    print(f"{design}: {len(rows)} rows, {len(instances)} instances, {format_mw(total)} mW, written to {args.output}")


if __name__ == "__main__":
    main()
