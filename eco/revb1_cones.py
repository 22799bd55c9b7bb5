#!/usr/bin/env python3
# ==============================================================
# revb1_cones.py : changed registers and their cones to copy
# ==============================================================

import argparse
import gzip
import hashlib
import itertools
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# Registers whose cones reach a new register are compared again on this
# many patterns, since a new state can show only on a rare input, such
# as a read of a new address
DEEP_PATTERNS = 1 << 20

HELD_LOW = {"scan_en", "scan_mode"}
FLOP = re.compile(r"^(DFFHQN|DFFASRHQN|SDFH)x\d+_ASAP7_75t_(L|SL|R)$")
GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|SL|R)$")
CLOCK_PATH = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_(L|SL|R)$")
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_(L|SL|R)$")
MACRO = re.compile(r"^fake(ram|regfile)")


# ==============================================================
# Liberty functions
# ==============================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            pin = None
            depth = 0
            pin_depth = 0
            for line in file:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                if pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        if match.group(1) == "input":
                            cell["inputs"].append(pin)
                        else:
                            cell["outputs"].setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match and pin in cell["outputs"]:
                        cell["outputs"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            if token not in inputs:
                raise ValueError(f"pin {token} of '{text}' is no input")
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    source = expression()
    return eval(f"lambda v, M: {source}")


# ==============================================================
# Netlists
# ==============================================================

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index("module "):]
        widths = {}
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                rest = words[1] if len(words) > 1 else ""
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    names = [plain(n) for n in self.split_names(match.group(3))]
                    bits = [f"{n}[{i}]" for n in names for i in range(max(high, low), min(high, low) - 1, -1)]
                    for n in names:
                        widths[n] = (high, low)
                else:
                    bits = [plain(n) for n in self.split_names(rest)]
                if keyword == "input":
                    self.inputs.extend(bits)
                elif keyword == "output":
                    self.outputs.extend(bits)
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                lefts = self.expand(left, widths)
                rights = self.expand(right, widths)
                for target, source in zip(lefts, rights):
                    self.aliases[target] = source
            elif keyword in ("module", "endmodule"):
                continue
            else:
                match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not match:
                    continue
                master = match.group(1)
                name = plain(match.group(2))
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                    bits = self.expand(net, widths)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                self.insts[name] = (master, pins)

    @staticmethod
    def statements(body):
        buffer = []
        for line in body.split(";"):
            yield line.strip()

    @staticmethod
    def split_names(text):
        return [n for n in re.split(r"\s*,\s*", text.strip()) if n]

    @staticmethod
    def expand(text, widths):
        text = text.strip()
        if text == "":
            return []
        if text.startswith("{"):
            inner = text[1:text.rindex("}")]
            bits = []
            for part in re.findall(r"\\\S+\s|[^,\s]+", inner):
                bits.extend(Netlist.expand(part, widths))
            return bits
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-F]+)$", text)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        name = plain(text)
        match = re.match(r"^([^\s\[]+)\s*\[(\d+):(\d+)\]$", name)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{i}]" for i in range(high, low + step, step)]
        match = re.match(r"^([^\s\[]+)\s+\[(\d+)\]$", name)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        if name in widths:
            high, low = widths[name]
            return [f"{name}[{i}]" for i in range(max(high, low), min(high, low) - 1, -1)]
        return [name]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net


# ==============================================================
# Simulation
# ==============================================================

def random_word(key, patterns=PATTERNS):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(patterns)


class Design:
    def __init__(self, netlist, cells, patterns=PATTERNS):
        self.netlist = netlist
        self.cells = cells
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        for name, (master, pins) in netlist.insts.items():
            if FLOP.match(master):
                self.kind[name] = "flop"
            elif GATE.match(master):
                self.kind[name] = "gate"
            elif MACRO.match(master):
                self.kind[name] = "macro"
            elif master in cells and cells[master]["outputs"]:
                self.kind[name] = "logic"
            else:
                self.kind[name] = "physical"
            outputs = self.output_pins(name)
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.functions = {}

    def output_pins(self, name):
        master, pins = self.netlist.insts[name]
        kind = self.kind[name]
        if kind == "macro":
            return {pin for pin in pins if re.match(r"^\w*out(\[\d+\])?$", pin)}
        if kind == "physical":
            return set()
        return set(self.cells[master]["outputs"])

    def pin_net(self, name, pin):
        net = self.netlist.insts[name][1].get(pin)
        return None if net is None else self.netlist.resolve(net)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
                stack.pop()
                continue
            if current not in self.driver:
                if current in HELD_LOW:
                    self.values[current] = 0
                elif current in self.netlist.inputs:
                    self.values[current] = random_word("port:" + current, self.patterns)
                else:
                    self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.insts[name]
            kind = self.kind[name]
            if kind == "flop":
                self.values[current] = self.mask ^ random_word("reg:" + name, self.patterns)
                stack.pop()
                continue
            if kind == "macro":
                self.values[current] = random_word(f"macro:{name}/{pin}", self.patterns)
                stack.pop()
                continue
            if kind == "gate":
                self.values[current] = random_word(f"clock:{name}", self.patterns)
                stack.pop()
                continue
            inputs = self.cells[master]["inputs"]
            pending = [self.pin_net(name, p) for p in inputs
                       if self.pin_net(name, p) is not None and self.pin_net(name, p) not in self.values]
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(self.cells[master]["outputs"][pin], inputs)
            arguments = [self.values.get(self.pin_net(name, p), 0) if self.pin_net(name, p) else 0 for p in inputs]
            self.values[current] = self.functions[key](arguments, self.mask)
            stack.pop()
        return self.values[net]

    def clock_enable(self, name, pin="CLK"):
        enable = self.mask
        gates = []
        net = self.pin_net(name, pin)
        for _ in range(64):
            if net is None or net not in self.driver:
                return enable, gates, net
            driver, _pin = self.driver[net]
            master = self.netlist.insts[driver][0]
            if GATE.match(master):
                enable &= self.value(self.pin_net(driver, "ENA")) | self.value(self.pin_net(driver, "SE"))
                gates.append(driver)
                net = self.pin_net(driver, "CLK")
            elif CLOCK_PATH.match(master):
                net = self.pin_net(driver, "A")
            else:
                return enable, gates, net
        return enable, gates, net

    def fanout_of(self, nets):
        reached = set()
        work = [n for n in nets if n is not None]
        while work:
            net = work.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, _pin in self.loads.get(net, ()):
                if self.kind[name] == "logic":
                    for pin in self.output_pins(name):
                        output = self.pin_net(name, pin)
                        if output is not None:
                            work.append(output)
        return reached

    def reaches(self, name, nets):
        pins = ["D"]
        _enable, gates, _root = self.clock_enable(name)
        if any(self.pin_net(gate, "ENA") in nets for gate in gates):
            return True
        return any(self.pin_net(name, pin) in nets for pin in pins)

    def clock_group(self, name):
        _enable, gates, root = self.clock_enable(name)
        return gates[0] if gates else root

    def next_state(self, name):
        master = self.netlist.insts[name][0]
        data = self.value(self.pin_net(name, "D"))
        if master.startswith("SDFH"):
            select = self.value(self.pin_net(name, "SE"))
            shifted = self.value(self.pin_net(name, "SI"))
            data = (select & shifted) | ((self.mask ^ select) & data)
        enable, _gates, _root = self.clock_enable(name)
        state = random_word("reg:" + name, self.patterns)
        return (enable & data) | ((self.mask ^ enable) & state)

    def endpoints(self):
        points = {}
        for name, kind in self.kind.items():
            if kind == "flop":
                points["reg:" + name] = self.next_state(name)
            elif kind == "gate":
                points["gate:" + name] = self.value(self.pin_net(name, "ENA")) | self.value(self.pin_net(name, "SE"))
            elif kind == "macro":
                outputs = self.output_pins(name)
                for pin in self.netlist.insts[name][1]:
                    if pin not in outputs and not re.search(r"clk", pin):
                        points[f"macro:{name}/{pin}"] = self.value(self.pin_net(name, pin))
        for port in self.netlist.outputs:
            if not port.startswith("scan_out"):
                points["port:" + port] = self.value(self.netlist.resolve(port))
        return points


# ==============================================================
# Structure
# ==============================================================

# Two nets are the same signal when their logic is the same structure
# over the same registers, ports and macro pins, which holds whatever
# the inputs: equal random signatures do not prove it (a compare of
# greater against greater-or-equal differs only where both words are
# equal). Buffers and hold cells pass their input's structure on, the
# size and Vt of a cell do not count, and the inputs of a cell of up
# to five inputs are taken in the order that gives the least truth
# table, so that like pins swapped still match.
MAX_PERMUTED = 5


class Structure:
    def __init__(self, design, table):
        self.design = design
        self.table = table
        self.ids = {}
        self.depth = {}
        self.port_ids = table.setdefault(("port ids",), set())

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def function_key(self, master, pin):
        cache = self.table.setdefault(("functions",), {})
        if (master, pin) in cache:
            return cache[(master, pin)]
        inputs = self.design.cells[master]["inputs"]
        count = len(inputs)
        size = 1 << count
        mask = (1 << size) - 1
        words = []
        for index in range(count):
            word = 0
            for row in range(size):
                if (row >> index) & 1:
                    word |= 1 << row
            words.append(word)
        function = compile_function(self.design.cells[master]["outputs"][pin], inputs)
        orders = [tuple(range(count))]
        if count <= MAX_PERMUTED:
            orders = list(itertools.permutations(range(count)))
        forms = []
        for order in orders:
            table = function([words[order.index(i)] for i in range(count)], mask)
            forms.append((table, order))
        cache[(master, pin)] = (count, forms)
        return cache[(master, pin)]

    def net_id(self, net):
        design = self.design
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.ids:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                self.ids[current] = self.intern(("const", current[-1]))
                self.depth[current] = 0
                stack.pop()
                continue
            if current not in design.driver:
                if current in HELD_LOW:
                    self.ids[current] = self.intern(("const", "0"))
                else:
                    self.ids[current] = self.intern(("port", current))
                    self.port_ids.add(self.ids[current])
                self.depth[current] = 0
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, _pins = design.netlist.insts[name]
            kind = design.kind[name]
            if kind in ("flop", "macro", "gate"):
                self.ids[current] = self.intern((kind, name, pin))
                self.depth[current] = 0
                stack.pop()
                continue
            inputs = design.cells[master]["inputs"]
            sources = [design.pin_net(name, p) for p in inputs]
            pending = [n for n in sources if n is not None and n not in self.ids]
            if pending:
                stack.extend(pending)
                continue
            children = [self.ids[n] if n is not None else self.intern(("open",)) for n in sources]
            if design.cells[master]["outputs"][pin] in inputs and len(inputs) == 1:
                # a buffer or hold cell
                self.ids[current] = children[0]
                self.depth[current] = self.depth.get(sources[0], 0) + 1
                stack.pop()
                continue
            count, forms = self.function_key(master, pin)
            key = min((table, tuple(children[i] for i in order)) for table, order in forms)
            self.ids[current] = self.intern(("cell", count) + key)
            self.depth[current] = 0
            stack.pop()
        return self.ids[net]


# ==============================================================
# Cones
# ==============================================================

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", help="edit list for the database patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", action="store_true",
                        help="fail unless every endpoint of the base equals the reference's")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    reference = Design(Netlist(arguments.reference), cells)
    base = Design(Netlist(arguments.base), cells)

    missing = sorted({master for master, _pins in reference.netlist.insts.values()
                      if master not in cells and not MACRO.match(master)})
    if missing:
        sys.exit(f"revb1_cones: no Liberty function for {' '.join(missing)}")

    points_reference = reference.endpoints()
    points_base = base.endpoints()
    changed = {k for k in points_reference if k in points_base and points_reference[k] != points_base[k]}
    added = sorted(k for k in points_reference if k not in points_base)
    dropped = sorted(k for k in points_base if k not in points_reference)

    # A register whose cone reaches a new register has changed, however
    # rarely the new state shows in random patterns (a read of a new
    # address, say)
    tainted = reference.fanout_of([reference.pin_net(k[4:], "QN") for k in added])
    suspects = [k for k in points_reference if k in points_base and k not in changed
                and k.startswith("reg:") and reference.reaches(k[4:], tainted)]
    deep_reference = Design(reference.netlist, cells, DEEP_PATTERNS)
    deep_base = Design(base.netlist, cells, DEEP_PATTERNS)
    for key in suspects:
        if deep_reference.next_state(key[4:]) != deep_base.next_state(key[4:]):
            changed.add(key)
    changed = sorted(changed)

    report = open(arguments.report, "w")
    report.write(f"Endpoints compared on {PATTERNS} random patterns\n")
    report.write(f"  {'reference':<26} {len(points_reference):>8}\n")
    report.write(f"  {'base':<26} {len(points_base):>8}\n")
    report.write(f"  {'reaching a new register':<26} {len(suspects):>8}  compared again on {DEEP_PATTERNS} patterns\n")
    report.write(f"  {'next state changed':<26} {len(changed):>8}\n")
    report.write(f"  {'new':<26} {len(added):>8}\n")
    report.write(f"  {'only in base':<26} {len(dropped):>8}\n")
    for title, keys in (("Changed", changed), ("New", added), ("Only in base", dropped)):
        report.write(f"\n{title} endpoints\n")
        for key in keys:
            report.write(f"  {key}\n")

    if arguments.check:
        report.close()
        differing = len(changed) + len(added) + len(dropped)
        if differing:
            print(f"revb1_cones: FAIL, {len(changed)} endpoints changed, {len(added)} new, "
                  f"{len(dropped)} only in the base, see {arguments.report}")
            sys.exit(1)
        print(f"revb1_cones: PASS, {len(points_reference)} endpoints equal the reference's")
        return

    unsupported = [k for k in changed + added if not k.startswith("reg:")]
    unsupported += [k for k in dropped if not k.startswith("reg:")]
    if unsupported:
        report.close()
        sys.exit(f"revb1_cones: only registers may change or be new, not {unsupported[:5]}")

    # Existing nets by structure, for reuse. Clock nets are left out. Of
    # the nets of one structure the one that the logic drives is taken,
    # not one behind a buffer or hold cell, but a port's is the output
    # of its port buffer, so that no new cell loads a port directly.
    changed_registers = {k[4:] for k in changed}
    table = {}
    reference_structure = Structure(reference, table)
    base_structure = Structure(base, table)
    clock_nets = set()
    for name, kind in base.kind.items():
        if kind in ("flop", "gate", "macro"):
            for pin, net in base.netlist.insts[name][1].items():
                if re.search(r"CLK|clk", pin):
                    clock_nets.add(base.netlist.resolve(net))
    reusable = {}
    for net in list(base.driver) + sorted(base.netlist.inputs):
        if net in clock_nets or net.startswith("1'b") or net in HELD_LOW:
            continue
        if net in base.driver and base.kind[base.driver[net][0]] not in ("logic", "flop", "macro"):
            continue
        identity = base_structure.net_id(net)
        depth = base_structure.depth[net]
        if net not in base.driver:
            rank = (2, 0, net)
        elif depth == 0:
            rank = (0, 0, net)
        elif depth == 1 and identity in base_structure.port_ids:
            rank = (1, 0, net)
        else:
            rank = (3, depth, net)
        if identity not in reusable or rank < reusable[identity][0]:
            reusable[identity] = (rank, net)

    # The patch rewires data only: a changed register keeps its clock
    # group, and a new one joins a group that the base has
    for register in changed_registers:
        if reference.clock_group(register) != base.clock_group(register):
            sys.exit(f"revb1_cones: {register} moves from clock group {base.clock_group(register)} "
                     f"to {reference.clock_group(register)}")
    for key in added:
        group = reference.clock_group(key[4:])
        if group not in base.netlist.insts and group not in base.netlist.inputs:
            sys.exit(f"revb1_cones: clock group {group} of {key[4:]} is not in the base")

    base_registers = {n for n, k in base.kind.items() if k == "flop"}
    new_registers = sorted(k[4:] for k in added)

    mapping = {}
    copied = {}
    order = []
    origin = {}

    def map_net(net, unit):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapping:
                stack.pop()
                continue
            if current.startswith("1'b"):
                mapping[current] = ("const", current[-1])
                stack.pop()
                continue
            if current not in reference.driver:
                if current in reference.netlist.inputs:
                    identity = reference_structure.net_id(current)
                    mapping[current] = ("net", reusable[identity][1] if identity in reusable else current)
                    stack.pop()
                    continue
                sys.exit(f"revb1_cones: reference net {current} has no driver")
            name, pin = reference.driver[current]
            kind = reference.kind[name]
            if kind == "flop":
                if name in base_registers:
                    mapping[current] = ("net", base.pin_net(name, "QN"))
                else:
                    mapping[current] = ("new", f"{name}/QN")
                stack.pop()
                continue
            if kind == "macro":
                if name not in base.netlist.insts:
                    sys.exit(f"revb1_cones: macro {name} is not in the base")
                mapping[current] = ("net", base.pin_net(name, pin))
                stack.pop()
                continue
            if kind == "gate":
                sys.exit(f"revb1_cones: data net {current} comes from clock gate {name}")
            identity = reference_structure.net_id(current)
            if identity in reusable:
                mapping[current] = ("net", reusable[identity][1])
                stack.pop()
                continue
            master, pins = reference.netlist.insts[name]
            pending = []
            for input_pin in cells[master]["inputs"]:
                source = reference.pin_net(name, input_pin)
                if source is not None and source not in mapping:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            copied[name] = master
            origin.setdefault(name, unit)
            order.append(name)
            mapping[current] = ("copy", name)
            stack.pop()

    for register in sorted(changed_registers) + new_registers:
        unit = unit_of(register)
        for pin in ("D",):
            net = reference.pin_net(register, pin)
            if net is not None:
                map_net(net, unit)

    # Counts by unit
    by_unit = defaultdict(lambda: {"changed": 0, "new": 0, "cells": 0})
    for register in changed_registers:
        by_unit[unit_of(register)]["changed"] += 1
    for register in new_registers:
        by_unit[unit_of(register)]["new"] += 1
    for name in copied:
        by_unit[origin[name]]["cells"] += 1

    groups = defaultdict(list)
    for register in new_registers:
        groups[reference.clock_group(register)].append(register)

    report.write("\nCone copy by unit\n")
    report.write(f"  {'Unit':<14} {'Changed':>8} {'New':>8} {'Cells':>8} {'Estimate':>9}\n")
    total = 0
    for unit in sorted(by_unit):
        entry = by_unit[unit]
        estimate = entry["new"] + entry["cells"]
        total += estimate
        report.write(f"  {unit:<14} {entry['changed']:>8} {entry['new']:>8} {entry['cells']:>8} {estimate:>9}\n")
    report.write(f"  {'total':<14} {len(changed_registers):>8} {len(new_registers):>8} {len(copied):>8} {total:>9}\n")
    report.write("\nNew registers by clock group\n")
    for group in sorted(groups):
        report.write(f"  {group:<40} {len(groups[group]):>6}\n")
    reused = sum(1 for kind, _value in mapping.values() if kind == "net")
    report.write(f"\nReference nets mapped onto existing nets: {reused}\n")
    report.close()

    if not arguments.edits:
        return

    # Edit list: one Tcl list a line
    def output_net(register):
        return "revb1_" + re.sub(r"[^A-Za-z0-9_]", "_", register) + "_QN"

    def target(net):
        kind, value = mapping[net]
        if kind == "const":
            return f"const {value}"
        if kind == "net":
            return f"net {{{value}}}"
        if kind == "new":
            return f"net {{{output_net(value.rsplit('/', 1)[0])}}}"
        return f"net {{revb1_net_{order.index(value)}}}"

    with open(arguments.edits, "w") as file:
        for register in new_registers:
            master = reference.netlist.insts[register][0]
            file.write(f"register {{{register}}} {master} {{{reference.clock_group(register)}}} {{{unit_of(register)}}}\n")
            file.write(f"connect {{{register}}} QN net {{{output_net(register)}}}\n")
        for index, name in enumerate(order):
            master = copied[name]
            file.write(f"cell {{revb1_cell_{index}}} {master} {{{origin[name]}}}\n")
            for pin, net in reference.netlist.insts[name][1].items():
                net = reference.netlist.resolve(net)
                if pin in cells[master]["outputs"]:
                    file.write(f"connect {{revb1_cell_{index}}} {pin} net {{revb1_net_{index}}}\n")
                else:
                    file.write(f"connect {{revb1_cell_{index}}} {pin} {target(net)}\n")
        for register in new_registers:
            file.write(f"connect {{{register}}} D {target(reference.pin_net(register, 'D'))}\n")
        for register in sorted(changed_registers):
            file.write(f"rewire {{{register}}} D {target(reference.pin_net(register, 'D'))}\n")


if __name__ == "__main__":
    main()
