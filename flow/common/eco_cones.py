#!/usr/bin/env python3
"""Changed logic cones of a metal-only ECO, and their gates on the spare cells."""

import argparse
import json
import math
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_genlib  # noqa: E402

WIDTH = 4096


# LIBERTY
def brace_pairs(text):
    """Position of the closing brace of every opening brace."""
    pairs = {}
    stack = []
    for match in re.finditer(r"[{}]", text):
        if match.group() == "{":
            stack.append(match.start())
        else:
            pairs[stack.pop()] = match.start()
    return pairs


def read_cells(paths, wanted=None):
    # Braces are matched once for each file, since a scan by character for
    # every group took a minute on the kit's files.
    cells = {}
    cell_pattern = re.compile(r"\bcell\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    pin_pattern = re.compile(r"\bpin\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    for path in paths:
        text = liberty_genlib.read_text(path)
        pairs = brace_pairs(text)
        for found in cell_pattern.finditer(text):
            name = found.group(1).strip()
            if name in cells or (wanted is not None and name not in wanted):
                continue
            opening = found.end() - 1
            body = text[opening + 1:pairs[opening]]
            pins = {}
            position = 0
            while True:
                pin = pin_pattern.search(body, position)
                if not pin:
                    break
                pin_open = opening + 1 + pin.end() - 1
                pin_body = text[pin_open + 1:pairs[pin_open]]
                position = pairs[pin_open] - opening
                pins[pin.group(1).strip()] = {
                    "direction": first_attribute(pin_body, "direction"),
                    "function": first_attribute(pin_body, "function"),
                    "clock": first_attribute(pin_body, "clock") == "true",
                }
            kind = "logic"
            if name.startswith("ICG"):
                kind = "gate"
            elif re.search(r"\b(ff|latch|statetable)\s*\(", body):
                kind = "flop"
            cells[name] = {"kind": kind, "pins": pins}
    return cells


def first_attribute(body, name):
    found = re.search(r"(?:^|[\s;{])%s\s*:\s*\"?([^;\"\n]*)\"?\s*[;\n]" % name, body)
    return found.group(1).strip() if found else None


def tokens_of(function):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()'01]", function)


def parse_function(function):
    """Liberty function to a nested tuple: ('not', x), ('and', a, b), ..."""
    tokens = tokens_of(function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function %s" % function)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in (")", "+"):
            if peek() == "*":
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() == "+":
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise ValueError("cannot read function %s" % function)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "1'b%d" % tree[1]
    if kind == "not":
        return "~(%s)" % verilog_expression(tree[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog_expression(tree[1], names), operator, verilog_expression(tree[2], names))


# STRUCTURAL VERILOG
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")


def lex(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    out = []
    for escaped, word, constant, number, char in TOKEN.findall(text + " "):
        if escaped:
            out.append(("id", escaped))
        elif word:
            out.append(("id", word))
        elif constant:
            out.append(("const", constant))
        elif number:
            out.append(("num", number))
        else:
            out.append(("char", char))
    return out


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    width = int(width)
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, top):
        self.ports = {}        # bit name -> direction
        self.ranges = {}       # bus name -> (msb, lsb)
        self.instances = {}    # name -> (cell, {pin bit: net})
        self.aliases = []      # (left net, right net)
        self.read(path, top)

    def bits(self, tokens, index):
        """Expand one expression at tokens[index]; return (bits, next index)."""
        kind, value = tokens[index]
        if kind == "char" and value == "{":
            bits = []
            index += 1
            while not (tokens[index] == ("char", "}")):
                part, index = self.bits(tokens, index)
                bits.extend(part)
                if tokens[index] == ("char", ","):
                    index += 1
            return bits, index + 1
        if kind == "const":
            return constant_bits(value), index + 1
        if kind != "id":
            raise ValueError("unexpected %s in an expression" % value)
        index += 1
        if index < len(tokens) and tokens[index] == ("char", "["):
            first = int(tokens[index + 1][1])
            if tokens[index + 2] == ("char", ":"):
                second = int(tokens[index + 3][1])
                step = -1 if first >= second else 1
                return ["%s[%d]" % (value, bit) for bit in range(first, second + step, step)], index + 5
            return ["%s[%d]" % (value, first)], index + 3
        if value in self.ranges:
            msb, lsb = self.ranges[value]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)], index
        return [value], index

    def read(self, path, top):
        with open(path) as handle:
            tokens = lex(handle.read())
        index = 0
        found = False
        while index < len(tokens):
            if tokens[index] == ("id", "module") and tokens[index + 1][1] == top:
                found = True
                break
            index += 1
        if not found:
            raise SystemExit("eco_cones: no module %s in %s" % (top, path))
        while tokens[index] != ("char", ";"):
            index += 1
        index += 1
        while tokens[index] != ("id", "endmodule"):
            kind, value = tokens[index]
            if value in ("input", "output", "inout", "wire"):
                index += 1
                msb = lsb = None
                if tokens[index] == ("char", "["):
                    msb, lsb = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                    index += 5
                while tokens[index] != ("char", ";"):
                    if tokens[index][0] == "id":
                        name = tokens[index][1]
                        if msb is not None:
                            self.ranges[name] = (msb, lsb)
                        if value != "wire":
                            step = -1 if msb is not None and msb >= lsb else 1
                            names = [name] if msb is None else \
                                ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
                            for bit in names:
                                self.ports[bit] = value
                    index += 1
                index += 1
            elif value == "assign":
                left, index = self.bits(tokens, index + 1)
                index += 1
                right, index = self.bits(tokens, index)
                index += 1
                self.aliases.extend(zip(left, right))
            else:
                cell = value
                name = tokens[index + 1][1]
                index += 3
                pins = {}
                while tokens[index] != ("char", ")"):
                    if tokens[index] == ("char", "."):
                        pin = tokens[index + 1][1]
                        index += 3
                        if tokens[index] == ("char", ")"):
                            nets = []
                        else:
                            nets, index = self.bits(tokens, index)
                        index += 1
                        if len(nets) == 1:
                            pins[pin] = nets[0]
                        else:
                            for offset, net in enumerate(nets):
                                pins["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
                    else:
                        index += 1
                index += 2
                self.instances[name] = (cell, pins)
        return self


# SIMULATION
class Design:
    def __init__(self, netlist, cells, sources, constants, skip=()):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << WIDTH) - 1
        self.sources = sources
        self.drivers = {}
        self.loads = {}
        self.trees = {}
        for name, (cell, pins) in netlist.instances.items():
            info = cells.get(cell)
            for pin, net in pins.items():
                direction = info["pins"][pin]["direction"] if info and pin in info["pins"] else None
                if info is None:
                    direction = "macro"
                if direction == "output" or (direction == "macro" and self.macro_output(name, pin)):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in netlist.aliases:
            self.drivers[left] = ("=", right)
            self.loads.setdefault(right, []).append(("=", left))
        self.constants = constants
        self.skip = set(skip)
        self.values = {}

    macro_outputs = set()

    def macro_output(self, inst, pin):
        return pin.split("[")[0] in self.macro_outputs

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random_vector(self.mask)
        return self.sources[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, needed = self.try_value(current)
            if needed:
                stack.extend(needed)
                if len(stack) > 1000000:
                    raise SystemExit("eco_cones: combinational loop near %s" % current)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def try_value(self, net):
        if net in ("1'b0", "1'b1"):
            return (self.mask if net == "1'b1" else 0), None
        base_name = net
        if base_name in self.constants:
            return (self.mask if self.constants[base_name] else 0), None
        driver = self.drivers.get(net)
        if driver is None:
            if net in self.netlist.ports:
                return self.source("port:" + net), None
            return 0, None
        inst, pin = driver
        if inst == "=":
            if pin in self.values:
                return self.values[pin], None
            return None, [pin]
        cell, pins = self.netlist.instances[inst]
        info = self.cells.get(cell)
        if info is None:
            return self.source("macro:%s/%s" % (inst, pin)), None
        if info["kind"] == "flop":
            value = self.source("flop:" + inst)
            return (self.mask ^ value if pin.startswith("QN") else value), None
        if info["kind"] == "gate":
            return 0, None
        tree = self.tree(cell, pin)
        inputs = function_pins(tree)
        needed = [pins.get(name, "") for name in inputs if pins.get(name, "") not in self.values]
        needed = [n for n in needed if n != ""]
        if needed:
            return None, needed
        values = {name: self.values.get(pins.get(name, ""), 0) for name in inputs}
        return evaluate(tree, values, self.mask), None


    def structure(self, net):
        """Hash of a net's cone by function, with buffers left out and sources
        by name, so that a resized or rebuffered gate keeps its hash."""
        if not hasattr(self, "shapes"):
            self.shapes = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            shape, needed = self.try_structure(current)
            if needed:
                stack.extend(needed)
                continue
            self.shapes[current] = shape
            stack.pop()
        return self.shapes[net]

    def try_structure(self, net):
        if net in ("1'b0", "1'b1") or net in self.constants:
            return ("const", self.value(net) != 0), None
        driver = self.drivers.get(net)
        if driver is None:
            return ("port", net), None
        inst, pin = driver
        if inst == "=":
            if pin in self.shapes:
                return self.shapes[pin], None
            return None, [pin]
        cell, pins = self.netlist.instances[inst]
        info = self.cells.get(cell)
        if info is None:
            return ("macro", inst, pin), None
        if info["kind"] == "flop":
            return ("flop", inst, pin.startswith("QN")), None
        if info["kind"] == "gate":
            return ("gate", inst), None
        tree = self.tree(cell, pin)
        inputs = function_pins(tree)
        needed = [pins[name] for name in inputs if pins.get(name) and pins[name] not in self.shapes]
        if needed:
            return None, needed
        if tree[0] == "pin":
            return self.shapes.get(pins.get(tree[1], ""), ("open",)), None
        operands = tuple(self.shapes.get(pins.get(name, ""), ("open",)) for name in inputs)
        return hash((repr(tree), operands)), None

    def rare_cone(self, net):
        """Whether a net or any net of its cone is rare: one value in fewer
        than 1 of 64 patterns."""
        if not hasattr(self, "rares"):
            self.rares = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.rares:
                stack.pop()
                continue
            ones = bin(self.value(current)).count("1")
            if min(ones, WIDTH - ones) < WIDTH // 64:
                self.rares[current] = True
                stack.pop()
                continue
            inputs = self.input_nets(current)
            needed = [n for n in inputs if n not in self.rares]
            if needed:
                stack.extend(needed)
                continue
            self.rares[current] = any(self.rares[n] for n in inputs)
            stack.pop()
        return self.rares[net]

    def input_nets(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return []
        inst, pin = driver
        if inst == "=":
            return [pin]
        cell, pins = self.netlist.instances[inst]
        info = self.cells.get(cell)
        if info is None or info["kind"] != "logic":
            return []
        return [pins[name] for name in function_pins(self.tree(cell, pin)) if pins.get(name)]

    def tree(self, cell, pin):
        key = (cell, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.cells[cell]["pins"][pin]["function"])
        return self.trees[key]

    def smt(self, net, prefix, out, done):
        """SMT-LIB definitions of a net's cone, named prefix:net, sources
        shared between designs by name."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            term, needed = self.try_smt(current, prefix, done, out)
            if needed:
                stack.extend(needed)
                continue
            out.append("(define-fun %s () Bool %s)" % (symbol(prefix, current), term))
            done.add(current)
            stack.pop()
        return symbol(prefix, net)

    def try_smt(self, net, prefix, done, out):
        if net in ("1'b0", "1'b1"):
            return ("true" if net == "1'b1" else "false"), None
        if net in self.constants:
            return ("true" if self.constants[net] else "false"), None
        driver = self.drivers.get(net)
        if driver is None:
            if net in self.netlist.ports:
                return source_symbol(out, "port:" + net), None
            return "false", None
        inst, pin = driver
        if inst == "=":
            if pin not in done:
                return None, [pin]
            return symbol(prefix, pin), None
        cell, pins = self.netlist.instances[inst]
        info = self.cells.get(cell)
        if info is None:
            return source_symbol(out, "macro:%s/%s" % (inst, pin)), None
        if info["kind"] == "flop":
            name = source_symbol(out, "flop:" + inst)
            return ("(not %s)" % name if pin.startswith("QN") else name), None
        if info["kind"] == "gate":
            return "false", None
        tree = self.tree(cell, pin)
        needed = [pins[name] for name in function_pins(tree) if pins.get(name) and pins[name] not in done]
        if needed:
            return None, needed
        names = {name: (symbol(prefix, pins[name]) if pins.get(name) else "false") for name in function_pins(tree)}
        return smt_expression(tree, names), None


SOURCES = {}


def symbol(prefix, net):
    return "|%s:%s|" % (prefix, net.replace("|", "_").replace("\\", "_"))


def source_symbol(out, key):
    name = "|s:%s|" % key.replace("|", "_").replace("\\", "_")
    if key not in SOURCES.setdefault(id(out), set()):
        SOURCES[id(out)].add(key)
        out.append("(declare-const %s Bool)" % name)
    return name


def smt_expression(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_expression(tree[1], names)
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return "(%s %s %s)" % (operator, smt_expression(tree[1], names), smt_expression(tree[2], names))


class Prover:
    """Equivalence of net pairs by z3, one process for a batch of queries."""

    def __init__(self, base, new, timeout):
        self.base = base
        self.new = new
        self.timeout = timeout
        self.calls = 0

    def equal(self, pairs):
        """For each (base net or constant, new net), True, False or None (undecided)."""
        if not pairs:
            return []
        out = ["(set-option :timeout %d)" % (self.timeout * 1000)]
        SOURCES.pop(id(out), None)
        base_done = set()
        new_done = set()
        goals = []
        for base_net, new_net in pairs:
            if base_net in ("1'b0", "1'b1"):
                left = "true" if base_net == "1'b1" else "false"
            else:
                left = self.base.smt(base_net, "b", out, base_done)
            right = self.new.smt(new_net, "n", out, new_done)
            goals.append("(push)\n(assert (not (= %s %s)))\n(check-sat)\n(pop)" % (left, right))
        text = "\n".join(out + goals) + "\n"
        self.calls += len(pairs)
        result = subprocess.run(["z3", "-in", "-smt2"], input=text, capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs):
            raise SystemExit("eco_cones: z3 answered %d of %d queries: %s" % (
                len(answers), len(pairs), (result.stdout + result.stderr)[-500:]))
        return [{"unsat": True, "sat": False}.get(answer) for answer in answers]


def function_pins(tree):
    if tree[0] == "pin":
        return [tree[1]]
    if tree[0] == "const":
        return []
    return [pin for child in tree[1:] for pin in function_pins(child)]


RANDOM = random.Random(7)


def random_vector(mask):
    # Quarters at a one-probability of 1/2, 1/2, 1/8 and 7/8, so that wide
    # ANDs and ORs also see both values.
    quarter = WIDTH // 4
    parts = [RANDOM.getrandbits(quarter), RANDOM.getrandbits(quarter)]
    sparse = RANDOM.getrandbits(quarter) & RANDOM.getrandbits(quarter) & RANDOM.getrandbits(quarter)
    dense = RANDOM.getrandbits(quarter) | RANDOM.getrandbits(quarter) | RANDOM.getrandbits(quarter)
    parts += [sparse, dense]
    value = 0
    for part in parts:
        value = (value << quarter) | part
    return value & mask


# ENDPOINTS
def endpoints(design):
    """Name of each endpoint mapped to its net: flop D, clock gate enables,
    macro inputs and output ports."""
    points = {}
    for inst, (cell, pins) in design.netlist.instances.items():
        info = design.cells.get(cell)
        if info is None:
            for pin, net in pins.items():
                if not design.macro_output(inst, pin):
                    points["macro:%s/%s" % (inst, pin)] = net
        elif info["kind"] == "flop":
            if "D" in pins:
                points["flop:%s/D" % inst] = pins["D"]
        elif info["kind"] == "gate":
            for pin in ("ENA", "SE"):
                if pin in pins:
                    points["gate:%s/%s" % (inst, pin)] = pins[pin]
    for port, direction in design.netlist.ports.items():
        if direction == "output":
            points["port:" + port] = port
    return points


def clock_root(design, net):
    """The port or clock gate at the root of a flop's clock net."""
    seen = 0
    while True:
        driver = design.drivers.get(net)
        if driver is None:
            return "port:" + net
        inst, pin = driver
        if inst == "=":
            net = pin
        else:
            cell, pins = design.netlist.instances[inst]
            info = design.cells.get(cell)
            if info and info["kind"] == "gate":
                return "gate:" + inst
            inputs = [p for p in pins if info and info["pins"].get(p, {}).get("direction") == "input"]
            if len(inputs) != 1:
                return "cell:" + inst
            net = pins[inputs[0]]
        seen += 1
        if seen > 200:
            return "loop"


def command_diff(args):
    Design.macro_outputs = set(args.macro_output)
    constants = dict(item.split("=") for item in args.constant)
    constants = {name: int(value) for name, value in constants.items()}
    base_list = Netlist(args.base, args.top)
    new_list = Netlist(args.new, args.top)
    used = {cell for netlist in (base_list, new_list) for cell, _ in netlist.instances.values()}
    cells = read_cells(args.liberty, used)
    sources = {}
    base = Design(base_list, cells, sources, constants)
    new = Design(new_list, cells, sources, constants)

    spare_pattern = re.compile(args.spare_pattern)
    spares = {name for name in base_list.instances if spare_pattern.match(name)}

    # SIGNATURES OF THE BASE NETS
    # Spare outputs, constants and clock gate outputs match nothing.
    table = {}
    for net, (inst, pin) in base.drivers.items():
        if inst in spares:
            continue
        value = base.value(net)
        if value in (0, base.mask):
            continue
        table.setdefault(value, []).append(net)
    for port, direction in base_list.ports.items():
        if direction == "input" and port not in constants:
            table.setdefault(base.value(port), []).append(port)

    # CHANGED ENDPOINTS
    base_points = endpoints(base)
    new_points = endpoints(new)
    # Ports that the back end adds or rewires (scan) are left out, as
    # sign-off's equivalence check leaves them out.
    inserted = [re.compile(fnmatch_regex(pattern)) for pattern in args.inserted]
    # An endpoint whose signature differs has changed. One whose signature
    # and cone structure agree has not. Where only the signature agrees and
    # the cone holds a rare net (a decoded address, say), random values may
    # have missed the difference, and z3 decides. On the top, z3 spent over
    # ten minutes on one batch of arithmetic cones without a rare net,
    # whose signatures are taken as they are.
    prover = Prover(base, new, args.timeout)
    changed = []
    to_prove = []
    for name, net in sorted(new_points.items()):
        if name.startswith("port:") and any(pattern.match(name[5:]) for pattern in inserted):
            continue
        if name.startswith("macro:") and any(pattern.match(name.rsplit("/", 1)[1]) for pattern in inserted):
            continue
        if name not in base_points or base.value(base_points[name]) != new.value(net):
            changed.append(name)
        elif base.structure(base_points[name]) != new.structure(net) and new.rare_cone(net):
            to_prove.append(name)
    undecided = []
    for start in range(0, len(to_prove), 50):
        batch = to_prove[start:start + 50]
        answers = prover.equal([(base_points[name], new_points[name]) for name in batch])
        for name, answer in zip(batch, answers):
            if answer is False:
                changed.append(name)
            elif answer is None:
                undecided.append(name)
    changed.sort()
    if not changed:
        raise SystemExit("eco_cones: the new netlist changes no endpoint of the base")
    removed = sorted(name for name in base_points if name not in new_points
                     and name.split(":", 1)[1].rsplit("/", 1)[0] not in spares)
    new_flops = sorted(name[5:-2] for name in changed
                       if name.startswith("flop:") and name not in base_points)
    for name in changed:
        if name.startswith("macro:") or name.startswith("port:"):
            if name not in base_points:
                raise SystemExit("eco_cones: %s is new, and a metal-only ECO adds no port" % name)

    # CONES
    # Walk back from each changed endpoint until a net matches a base net by
    # its signature. A new flop joins the region, and its D pin becomes an
    # endpoint of its own.
    region_gates = []
    region_inputs = {}
    names = {}

    def local(net):
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    # Of equal base nets, the one behind the most buffers is taken: a port's
    # own net has neither the port buffer nor the hold buffers of the base
    # registers that it feeds, and a new flop on it missed hold by 19.5 ps.
    def buffer_depth(net):
        depth = 0
        while depth < 100:
            driver = base.drivers.get(net)
            if driver is None or driver[0] == "=":
                return depth
            cell, pins = base_list.instances[driver[0]]
            info = cells.get(cell)
            if info is None or info["kind"] != "logic":
                return depth
            tree = base.tree(cell, driver[1])
            if tree[0] != "pin":
                return depth
            net = pins.get(tree[1], "")
            depth += 1
        return depth

    # A match is taken when the cones agree in structure. Otherwise a net
    # without a rare net in its cone is taken by its signature, and a rare
    # one only when z3 proves it, so a rare function is never taken for a
    # constant.
    def matched(net):
        value = new.value(net)
        if value in (0, base.mask):
            constant = "1'b%d" % (1 if value else 0)
            return constant if prover.equal([(constant, net)])[0] else None
        candidates = sorted(table.get(value, []), key=lambda n: (n in base_list.ports, -buffer_depth(n), len(n), n))
        shape = new.structure(net)
        for candidate in candidates:
            if base.structure(candidate) == shape:
                return candidate
        if candidates and not new.rare_cone(net):
            return candidates[0]
        candidates = candidates[:8]
        for candidate, answer in zip(candidates, prover.equal([(c, net) for c in candidates])):
            if answer:
                return candidate
        return None

    # A net whose complement is in the base costs one inverter, where
    # walking on could cost many gates.
    def matched_inverted(net):
        value = new.value(net) ^ base.mask
        candidates = sorted(table.get(value, []), key=lambda n: (n in base_list.ports, -buffer_depth(n), len(n), n))
        if not candidates or new.rare_cone(net):
            return None
        return candidates[0]

    outputs = []
    visited = set()
    pending = list(changed)
    while pending:
        point = pending.pop(0)
        net = new_points[point]
        outputs.append((point, net))
        stack = [net]
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            found = matched(current)
            if found is not None:
                region_inputs[current] = found
                continue
            found = matched_inverted(current)
            if found is not None:
                region_inputs["~" + current] = found
                region_gates.append(("~", current, "~" + current))
                continue
            driver = new.drivers.get(current)
            if driver is None:
                raise SystemExit("eco_cones: %s has no driver and no match in the base" % current)
            inst, pin = driver
            if inst == "=":
                region_gates.append(("=", current, pin))
                stack.append(pin)
                continue
            cell, pins = new_list.instances[inst]
            info = cells.get(cell)
            if info is None or info["kind"] == "gate":
                raise SystemExit("eco_cones: %s is driven by %s (%s), which has no match" % (current, inst, cell))
            if info["kind"] == "flop":
                if inst in base_list.instances:
                    raise SystemExit("eco_cones: flop %s keeps its name but not its output %s" % (inst, current))
                region_inputs[current] = "flop:" + inst
                continue
            region_gates.append((inst, current, pin))
            for input_pin, input_net in pins.items():
                if info["pins"].get(input_pin, {}).get("direction") == "input":
                    stack.append(input_net)

    # REGION MODULE
    lines = []
    ports = []
    inputs = {}
    for net, target in sorted(region_inputs.items()):
        if target.startswith("1'b"):
            continue
        name = "in%d" % len(inputs)
        inputs[name] = target
        names[net] = name
    point_outputs = {}
    for index, (point, net) in enumerate(outputs):
        point_outputs["out%d" % index] = point
    body = []
    for inst, net, pin in region_gates:
        if inst == "~":
            body.append("  assign %s = ~%s;" % (local(net), local(pin)))
            continue
        if inst == "=":
            body.append("  assign %s = %s;" % (local(net), local_or_constant(pin, region_inputs, local)))
            continue
        cell, pins = new_list.instances[inst]
        tree = parse_function(cells[cell]["pins"][pin]["function"])
        operand = {name: local_or_constant(pins[name], region_inputs, local) for name in function_pins(tree)}
        body.append("  assign %s = %s;" % (local(net), verilog_expression(tree, operand)))
    for name, point in point_outputs.items():
        net = dict(outputs)[point]
        body.append("  assign %s = %s;" % (name, local_or_constant(net, region_inputs, local)))
    ports = list(inputs) + list(point_outputs)
    lines.append("module eco_region (%s);" % ", ".join(ports))
    for name in inputs:
        lines.append("  input %s;" % name)
    for name in point_outputs:
        lines.append("  output %s;" % name)
    wires = sorted(set(names.values()) - set(inputs))
    for name in wires:
        lines.append("  wire %s;" % name)
    lines.extend(body)
    lines.append("endmodule")
    with open(os.path.join(args.out, "eco_region.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # CLOCKS OF THE NEW FLOPS
    flop_clocks = {}
    base_flops = {}
    for inst, (cell, pins) in base_list.instances.items():
        info = cells.get(cell)
        if info and info["kind"] == "flop" and inst not in spares:
            clock = next((p for p in pins if info["pins"].get(p, {}).get("clock")), None)
            if clock:
                base_flops.setdefault(clock_root(base, pins[clock]), []).append([inst, clock, pins[clock]])
    for inst in new_flops:
        cell, pins = new_list.instances[inst]
        clock = next(p for p in pins if cells[cell]["pins"].get(p, {}).get("clock"))
        root = clock_root(new, pins[clock])
        if root not in base_flops:
            raise SystemExit("eco_cones: new flop %s is clocked from %s, which clocks no base flop" % (inst, root))
        flop_clocks[inst] = base_flops[root]

    result = {
        "inputs": inputs,
        "outputs": {name: {"point": point,
                           "base_net": base_points.get(point)} for name, point in point_outputs.items()},
        "new_flops": new_flops,
        "flop_clocks": flop_clocks,
        "changed_endpoints": changed,
        "removed_endpoints": removed,
        "region_gates": len([g for g in region_gates if g[0] not in ("=", "~")]),
        "undecided_endpoints": undecided,
    }
    with open(os.path.join(args.out, "eco_region.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    print("endpoints proved by z3: %d, undecided within %d s: %d %s" % (
        len(to_prove) - len(undecided), args.timeout, len(undecided), undecided[:10]))
    print("z3 queries: %d" % prover.calls)
    print("changed endpoints: %d" % len(changed))
    for name in changed:
        print("  %s" % name)
    print("endpoints of the base that the new netlist lacks: %d %s" % (len(removed), removed[:10]))
    print("new flops: %d %s" % (len(new_flops), new_flops))
    print("gates of the new netlist in the changed cones: %d" % result["region_gates"])
    print("inputs from base nets: %d" % len(inputs))
    for name, target in inputs.items():
        print("  %s %s" % (name, target))


def fnmatch_regex(pattern):
    return "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"


def local_or_constant(net, region_inputs, local):
    target = region_inputs.get(net)
    if target is not None and target.startswith("1'b"):
        return target
    return local(net)


# SPARE GENLIB
def command_genlib(args):
    kinds = set(args.kind)
    gates = []
    for path in args.liberty:
        text = liberty_genlib.read_text(path)
        for name, body in liberty_genlib.groups(text, "cell"):
            if name not in kinds:
                continue
            kinds.discard(name)
            gate, reason = liberty_genlib.cell_gate(name, body, 20.0, 2.0)
            if gate is None:
                raise SystemExit("eco_cones: spare kind %s cannot be mapped to (%s)" % (name, reason))
            gates.append(gate)
    if kinds:
        raise SystemExit("eco_cones: no Liberty cell for spare kinds %s" % sorted(kinds))
    with open(args.out, "w") as handle:
        handle.write("\n".join(gates) + "\n")
    print("spare genlib: %s" % " ".join(gate.split()[1] for gate in gates))


# SPARE ASSIGNMENT
def command_place(args):
    region = json.load(open(args.region))
    mapped = Netlist(args.mapped, "eco_region")
    cells = read_cells(args.liberty, {cell for cell, _ in mapped.instances.values()} | {args.flop_kind})
    places = {}
    spares = {}
    with open(args.instances) as handle:
        for line in handle:
            # odb escapes the brackets of a flattened name, which the
            # netlist writes as an escaped identifier instead.
            fields = line.replace("\\", "").split()
            if fields[0] == "inst":
                places[fields[1]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "port":
                places["port:" + fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "spare":
                spares.setdefault(fields[2], []).append((fields[1], float(fields[3]), float(fields[4])))
            elif fields[0] == "driver":
                places["net:" + fields[1]] = places.get(fields[2], (0.0, 0.0))

    def anchor(name):
        if name in region["inputs"]:
            target = region["inputs"][name]
            if target.startswith("flop:"):
                return None
            return places.get("net:" + target) or places.get("port:" + target)
        if name in region["outputs"]:
            point = region["outputs"][name]["point"]
            kind, rest = point.split(":", 1)
            if kind == "port":
                return places.get("port:" + rest)
            inst = rest.rsplit("/", 1)[0]
            if kind == "flop" and inst in region["new_flops"]:
                return None
            return places.get(inst)
        return None

    gates = []
    constant_nets = {}
    for inst, (cell, pins) in mapped.instances.items():
        if cell.startswith("TIEHI") or cell.startswith("TIELO"):
            for net in pins.values():
                constant_nets[net] = "1'b1" if cell.startswith("TIEHI") else "1'b0"
            continue
        gates.append([inst, cell, pins])
    for flop in region["new_flops"]:
        gates.append(["flop:" + flop, args.flop_kind, {}])

    all_anchors = [place for place in (anchor(name) for name in list(region["inputs"]) + list(region["outputs"]))
                   if place is not None]
    if not all_anchors:
        raise SystemExit("eco_cones: the changed logic touches no placed cell")
    centre = (sum(p[0] for p in all_anchors) / len(all_anchors), sum(p[1] for p in all_anchors) / len(all_anchors))

    # Gates joined by a net of their own are drawn together: after a first
    # choice from the fixed pins alone, each gate's target also takes the
    # places of the spares given to its neighbours, and the choice is made
    # again.
    members = {}
    for gate in gates:
        for net in gate[2].values():
            members.setdefault(net, []).append(gate[0])
    for flop in region["new_flops"]:
        for name, target_name in region["inputs"].items():
            if target_name == "flop:" + flop:
                members.setdefault(name, []).append("flop:" + flop)
        for name, output in region["outputs"].items():
            if output["point"] == "flop:%s/D" % flop:
                members.setdefault(name, []).append("flop:" + flop)
    flop_nets = {gate[0]: [net for net, names in members.items() if gate[0] in names] for gate in gates}

    def target(gate, chosen):
        points = [anchor(net) for net in flop_nets[gate[0]]]
        points = [p for p in points if p is not None]
        fixed = len(points)
        for net in flop_nets[gate[0]]:
            for other in members.get(net, []):
                if other != gate[0] and other in chosen:
                    points.append(chosen[other][1:])
        if not points:
            return centre, 0
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)), fixed

    chosen = {}
    for _ in range(3):
        taken = {}
        edits = []
        previous = dict(chosen)
        chosen = {}
        for gate in sorted(gates, key=lambda gate: (-target(gate, {})[1], gate[0])):
            name, cell, pins = gate
            (x, y), _ = target(gate, previous)
            free = [spare for spare in spares.get(cell, []) if spare[0] not in taken.values()]
            if not free:
                raise SystemExit("eco_cones: no free spare %s left for %s" % (cell, name))
            spare = min(free, key=lambda s: (math.hypot(s[1] - x, s[2] - y), s[0]))
            taken[name] = spare[0]
            chosen[name] = spare
            edits.append((name, cell, pins, spare, math.hypot(spare[1] - x, spare[2] - y)))

    # NETS OF THE REGION
    def net_of(local):
        local = constant_nets.get(local, local)
        if local in ("1'b0", "1'b1"):
            return "const:" + local[-1]
        if local in region["inputs"]:
            target = region["inputs"][local]
            if target.startswith("flop:"):
                return "flop:" + taken["flop:" + target[5:]]
            return "base:" + target
        return "new:eco_" + re.sub(r"[^A-Za-z0-9_]", "_", local)

    aliases = dict(mapped.aliases)
    with open(args.out, "w") as handle:
        for name, cell, pins, spare, distance in edits:
            handle.write("# %s %s at %.1f um from its target\n" % (name, cell, distance))
            handle.write("use_spare %s\n" % spare[0])
            for pin, local in sorted(pins.items()):
                local = aliases.get(local, local)
                direction = cells[cell]["pins"][pin]["direction"]
                if direction == "output":
                    handle.write("drive %s %s %s\n" % (spare[0], pin, net_of(local)))
                else:
                    handle.write("connect %s %s %s\n" % (spare[0], pin, net_of(local)))
        # A new flop takes the clock net of the nearest base flop of its clock.
        for flop in region["new_flops"]:
            spare = taken["flop:" + flop]
            x, y = places[spare]
            inst, pin, net = min(region["flop_clocks"][flop],
                                 key=lambda c: math.hypot(places[c[0]][0] - x, places[c[0]][1] - y))
            handle.write("clock_spare %s {%s} %s\n" % (spare, inst, pin))
        for name, output in region["outputs"].items():
            point = output["point"]
            local = aliases.get(name, name)
            while local in aliases:
                local = aliases[local]
            source = net_of(local)
            kind, rest = point.split(":", 1)
            if kind == "flop" and rest[:-2] in region["new_flops"]:
                handle.write("connect %s D %s\n" % (taken["flop:" + rest[:-2]], source))
            elif kind in ("flop", "gate", "macro"):
                inst, pin = rest.rsplit("/", 1)
                handle.write("redrive {%s} %s %s\n" % (inst, pin, source))
            else:
                handle.write("redrive_port {%s} %s\n" % (rest, source))
    print("spares given: %d" % len(edits))
    for name, cell, pins, spare, distance in edits:
        print("  %s %s -> %s (%.1f um)" % (name, cell, spare[0], distance))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    diff = commands.add_parser("diff")
    diff.add_argument("--base", required=True)
    diff.add_argument("--new", required=True)
    diff.add_argument("--top", required=True)
    diff.add_argument("--out", required=True)
    diff.add_argument("--spare-pattern", required=True)
    diff.add_argument("--constant", action="append", default=[])
    diff.add_argument("--macro-output", action="append", default=[])
    diff.add_argument("--inserted", action="append", default=[])
    diff.add_argument("--timeout", type=int, default=10)
    diff.add_argument("liberty", nargs="+")
    genlib = commands.add_parser("genlib")
    genlib.add_argument("--out", required=True)
    genlib.add_argument("--kind", action="append", default=[])
    genlib.add_argument("liberty", nargs="+")
    place = commands.add_parser("place")
    place.add_argument("--region", required=True)
    place.add_argument("--mapped", required=True)
    place.add_argument("--instances", required=True)
    place.add_argument("--flop-kind", required=True)
    place.add_argument("--out", required=True)
    place.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    {"diff": command_diff, "genlib": command_genlib, "place": command_place}[args.command](args)


if __name__ == "__main__":
    main()
