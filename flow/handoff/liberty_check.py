import bisect
import fnmatch
import math
import re
import sys

liberty_path, table_path, sdc_path, output_path = sys.argv[1:]

# LIBERTY
# write_timing_model gives a flat file: pins or buses of pins, each with its
# timing groups. The reader keeps the nesting and every attribute as text.
token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;', re.S)


def parse(text, path):
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(5)] = match.group(6)
    if len(stack) != 1:
        sys.exit(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def lookup(table, point):
    # Linear in each index, extended past the ends.
    values = numbers(table["attributes"]["values"])
    indices = [numbers(table["attributes"][key]) for key in ("index_1", "index_2") if key in table["attributes"]]
    if not indices:
        return values[0]

    def along(axis, x):
        if len(axis) == 1:
            return [(0, 1.0)]
        right = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
        share = (x - axis[right - 1]) / (axis[right] - axis[right - 1])
        return [(right - 1, 1 - share), (right, share)]

    if len(indices) == 1:
        return sum(weight * values[i] for i, weight in along(indices[0], point[0]))
    columns = len(indices[1])
    return sum(w1 * w2 * values[i * columns + j]
               for i, w1 in along(indices[0], point[0]) for j, w2 in along(indices[1], point[1]))


def read_arcs(path):
    with open(path) as handle:
        library = parse(handle.read(), path)
    cells = [group for group in library["groups"][0]["groups"] if group["kind"] == "cell"] if library["groups"] else []
    if len(cells) != 1:
        sys.exit(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]

    # Each arc's figure at the conditions of the timing run: ports without a
    # driving cell switch in no time, and outputs see the constraints' load.
    # A reader adds the pin's own capacitance, the level's side of the net,
    # to that load.
    # An output may have a latest and an earliest clock-to-output group, so
    # the latest delay is the largest of its groups and the earliest the
    # smallest, as OpenSTA reads them.
    arcs = {}
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    for bus in (group for group in cell["groups"] if group["kind"] == "bus"):
        pins += [group for group in bus["groups"] if group["kind"] == "pin"]
    others = 0
    for pin in pins:
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "")
            tables = {group["kind"]: group for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                key = (pin["name"], related, kind.split("_")[0])
                values = [lookup(tables[name], (0.0, 0.0)) for name in ("rise_constraint", "fall_constraint") if name in tables]
                arcs[key] = max(values + [arcs.get(key, -math.inf)])
            elif kind == "rising_edge":
                net = load + float(pin["attributes"].get("capacitance", "0"))
                values = [lookup(tables[name], (net,)) for name in ("cell_rise", "cell_fall") if name in tables]
                late = (pin["name"], related, "delay_max")
                early = (pin["name"], related, "delay_min")
                arcs[late] = max(values + [arcs.get(late, -math.inf)])
                arcs[early] = min(values + [arcs.get(early, math.inf)])
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                others += 1
    return arcs, len(pins), others


with open(sdc_path) as handle:
    sdc = handle.read()
load = re.search(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", sdc, re.M)
if not load:
    sys.exit(f"{sdc_path}: no set_load on all outputs")
load = float(load.group(1))

arcs, pin_count, others = read_arcs(liberty_path)


# PORT GROUPS
# The groups are those of the constraints: a variable that holds ports, or
# the ports of a delay command that names them itself.
groups = []
for name, patterns in re.findall(r"^\s*set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", sdc, re.M):
    groups.append((name, patterns.split()))
for patterns in re.findall(r"^\s*set_(?:input|output)_delay\s.*\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]", sdc, re.M):
    patterns = patterns.strip("{}").split()
    groups.append((" ".join(patterns), patterns))


def group_of(port):
    # Brackets in a port name are literal, never a set of characters.
    base = re.sub(r"\[[0-9]+\]$", "", port)
    for name, patterns in groups:
        literal = [pattern.replace("[", "[[]") for pattern in patterns]
        if any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in literal):
            return name
    return base


# COMPARISON
# A view reads a port better than the level's own timing when it gives an
# input a smaller setup or hold requirement (more slack at the SoC's
# register), or an output an earlier latest arrival (more setup slack
# downstream) or a later earliest arrival (more hold slack downstream).
TOLERANCE = 1.0


def better(check, modelled, timed):
    return timed - modelled if check in ("setup", "hold", "delay_max") else modelled - timed


rows = {}
missing = []
optimistic = []
with open(table_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"{table_path}:{number}: expected 5 fields, found {len(fields)}")
        port, direction, clock, check, value = fields
        bounded = check.endswith("_bounded")
        check = check.removesuffix("_bounded")
        timed = float(value)
        key = (port, clock, check)
        if key not in arcs:
            missing.append(f"{port} {check} to {clock}")
            continue
        modelled = arcs[key]
        margin = better(check, modelled, timed)
        if margin > TOLERANCE:
            optimistic.append((margin, port, clock, check, modelled, timed))
        group_key = (group_of(port), clock, check)
        worst = (lambda a, b: a < b) if check == "delay_min" else (lambda a, b: a > b)
        row = rows.get(group_key)
        if row is None or worst(timed, row["timed"]):
            previous = row
            row = {"port": port, "timed": timed, "modelled": modelled, "bounded": bounded,
                   "better": previous["better"] if previous else -math.inf}
        row["better"] = max(row["better"], margin)
        row["bounded"] = row["bounded"] or bounded
        rows[group_key] = row
if missing:
    sys.exit(f"{len(missing)} timed port checks have no Liberty arc: {', '.join(missing[:5])}")
if not rows:
    sys.exit(f"{table_path}: no port was timed")

# TABLE
header = ("port group", "clock", "check", "worst port", "Liberty", "STA", "difference", "better by")
lines = [header]
for (group, clock, check), row in sorted(rows.items()):
    lines.append((group + (" (bounded)" if row["bounded"] else ""), clock, check.replace("_", " "), row["port"],
                  f"{row['modelled']:.1f}", f"{row['timed']:.1f}", f"{row['modelled'] - row['timed']:+.1f}",
                  f"{row['better']:.1f}"))
widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(output_path, "w") as handle:
    handle.write(f"{liberty_path} against the level's own timing at SS with sign-off's parasitics, in ps.\n"
                 f"Both read the constraints of the SS view. Delays are read at their load of {load:g} fF\n"
                 "plus the pin's own capacitance.\n"
                 "Each row gives the group's worst port by timing, the Liberty less the timing at that port,\n"
                 "and how much better than the timing the view reads any port of the group. Better means a\n"
                 "smaller setup or hold requirement at an input, an earlier latest (delay max) or a later\n"
                 f"earliest (delay min) arrival at an output. More than {TOLERANCE:g} ps at any port fails.\n")
    handle.write("\n" + rule + "\n")
    for number, line in enumerate(lines):
        handle.write("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
        if number == 0:
            handle.write(rule + "\n")
    handle.write(rule + "\n")
    if others:
        handle.write(f"\n{others} other arcs of the Liberty (neither setup, hold nor clock-to-output) are not compared.\n")
    if optimistic:
        optimistic.sort(reverse=True)
        handle.write(f"\nFAIL: the view reads {len(optimistic)} port checks better than the timing by more than "
                     f"{TOLERANCE:g} ps, the worst:\n")
        for margin, port, clock, check, modelled, timed in optimistic[:10]:
            handle.write(f"  {port} {check.replace('_', ' ')} to {clock}: view {modelled:.1f}, STA {timed:.1f}, "
                         f"better by {margin:.1f}\n")
if optimistic:
    sys.exit(f"LIBERTY FAIL {liberty_path}: {len(optimistic)} port checks read better than the level's own timing "
             f"by more than {TOLERANCE:g} ps (up to {optimistic[0][0]:.1f} ps), see {output_path}")
print(f"LIBERTY {len(rows)} rows from {pin_count} pins written to {output_path}, no port better than the timing "
      f"by more than {TOLERANCE:g} ps")
