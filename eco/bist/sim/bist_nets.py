#!/usr/bin/env python3
"""BIST control fan-outs and compare path of a flat cbe_top netlist, for the tests of release 1.2."""

import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);")
MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", re.DOTALL)

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
REGISTER = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
KIT_CELL = re.compile(r"sg13g2_\w+")
ANTENNA = re.compile(r"sg13g2_antenna\w*")
MACRO = re.compile(r"RM_IHPSG13_\w+")
KINDS = {"A_BIST_EN": "EN", "A_BIST_MEN": "MEN", "A_BIST_WEN": "WEN", "A_BIST_REN": "REN", "A_BIST_DIN": "DIN"}
CONTROL_KINDS = {"EN", "MEN", "WEN", "REN"}
COMPARE_REGISTERS = ["u_mbist.check_issued", "u_mbist.expected_issued"]
FAULT_LINE = re.compile(r"^SIM-BIST-FAULT (PASS|FAIL): status (\S+), bist_done (\S+), bist_pass (\S+), names (.*)$",
                        re.MULTILINE)


class NetlistError(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as problem:
        raise NetlistError(f"cannot read {path}: {problem.strerror}")


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", "", text), flags=re.DOTALL)


def plain(name):
    return name.lstrip("\\")


def short(name):
    return re.sub(r"^u_|\.u_macro$", "", plain(name))


# Port directions of every module in the library files: the kit's cell and SRAM models, and the
# partition's netlist for its black box in the top
def read_directions(paths):
    directions = {}
    for path in paths:
        for match in MODULE.finditer(strip_comments(read(path))):
            pins = directions.setdefault(match.group(1), {})
            for declaration in DECLARATION.finditer(match.group(2)):
                for name in declaration.group(2).split(","):
                    if name.strip():
                        pins[name.strip()] = declaration.group(1)
    return directions


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def net(self, pin):
        bits = self.pins.get(pin)
        if not bits or len(bits) != 1 or bits[0] is None:
            raise NetlistError(f"{plain(self.name)} ({self.cell}) has no single net on {pin}")
        return bits[0]


# One module of a flat netlist as nets, each with one driver and its loads. A driver is (instance, pin),
# ("assign", net) or ("port", name), and a load likewise. A net keeps its name as the netlist writes it, so
# that a bench can force it by that name.
class Netlist:
    def __init__(self, path, directions, top):
        self.path = path
        self.directions = directions
        self.buses = {}
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        tokens = TOKEN.findall(strip_comments(read(path)))
        for position in range(len(tokens) - 1):
            if tokens[position] == "module" and tokens[position + 1] == top:
                self.parse_module(tokens, position + 2)
                return
        raise NetlistError(f"no module {top} in {path}")

    def parse_module(self, tokens, position):
        position = tokens.index(";", position) + 1
        assigns = []
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if statement[0] in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declare(statement)
            elif statement[0] == "assign":
                assigns.append(statement[1:])
            else:
                self.add_instance(statement)

        # Connections once every bus is declared
        for statement in assigns:
            self.assign(statement)
        for instance in self.instances.values():
            self.connect(instance)
        for name, direction in self.ports.items():
            for bit in self.bits_of(name):
                if direction == "input":
                    self.set_driver(bit, ("port", name))
                else:
                    self.loads[bit].append(("port", name))

    def declare(self, statement):
        rest = [token for token in statement[1:] if token not in ("wire", "reg", "signed")]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[rest.index("]") + 1:]
        for name in rest:
            if name == ",":
                continue
            if width is not None:
                self.buses[name] = width
            if statement[0] in ("input", "output", "inout"):
                self.ports[name] = statement[0]

    @staticmethod
    def key(name, index):
        if index is None:
            return name
        return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"

    def bits_of(self, name, high=None, low=None):
        if high is None:
            if name not in self.buses:
                return [name]
            high, low = self.buses[name]
        step = -1 if high >= low else 1
        return [self.key(name, index) for index in range(high, low + step, step)]

    # An expression as a list of bits, most significant first, with None for a constant bit
    def expression(self, tokens):
        bits, position = self.term(tokens, 0)
        if position != len(tokens):
            raise NetlistError(f"cannot read '{' '.join(tokens)}' in {self.path}")
        return bits

    def term(self, tokens, position):
        token = tokens[position]
        if token == "{":
            if re.fullmatch(r"\d+", tokens[position + 1]) and tokens[position + 2] == "{":
                inner, end = self.concatenation(tokens, position + 3)
                if tokens[end] != "}":
                    raise NetlistError(f"cannot read a replication in {self.path}")
                return inner * int(tokens[position + 1]), end + 1
            return self.concatenation(tokens, position + 1)
        if "'" in token:
            return [None] * int(token.split("'")[0] or 32), position + 1
        if re.fullmatch(r"\d+", token):
            return [None] * 32, position + 1
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            inside = tokens[position + 2:close]
            if len(inside) == 1:
                return [self.key(token, int(inside[0]))], close + 1
            if len(inside) == 3 and inside[1] == ":":
                return self.bits_of(token, int(inside[0]), int(inside[2])), close + 1
            raise NetlistError(f"cannot read the select {token}[{' '.join(inside)}] in {self.path}")
        return self.bits_of(token), position + 1

    def concatenation(self, tokens, position):
        bits = []
        while True:
            part, position = self.term(tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return bits, position + 1
            else:
                raise NetlistError(f"cannot read a concatenation in {self.path}")

    def add_instance(self, statement):
        position = 1
        if statement[position] == "#":
            depth = 0
            for position in range(2, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                if depth == 0:
                    break
            position += 1
        name = statement[position]
        if len(statement) < position + 3 or statement[position + 1] != "(" or statement[-1] != ")":
            raise NetlistError(f"cannot read the statement '{' '.join(statement[:6])}' in {self.path}")
        instance = Instance(statement[0], name)
        body = statement[position + 2:-1]
        start = 0
        while start < len(body):
            if body[start] != "." or body[start + 2] != "(":
                raise NetlistError(f"cannot read the connections of {plain(name)} in {self.path}")
            depth = 0
            for end in range(start + 2, len(body)):
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
            inside = body[start + 3:end]
            instance.pins[body[start + 1]] = self.expression(inside) if inside else []
            start = end + 1
            if start < len(body) and body[start] == ",":
                start += 1
        self.instances[name] = instance

    def assign(self, statement):
        equals = statement.index("=")
        left = self.expression(statement[:equals])
        right = self.expression(statement[equals + 1:])
        if len(left) != len(right):
            raise NetlistError(f"an assign of {len(right)} bits to {len(left)} in {self.path}")
        for target, source in zip(left, right):
            if target is None:
                continue
            self.set_driver(target, ("assign", source))
            if source is not None:
                self.loads[source].append(("assign", target))

    def direction(self, instance, pin):
        pins = self.directions.get(instance.cell)
        if pins is None or pin not in pins:
            raise NetlistError(f"no direction known for {instance.cell} pin {pin} ({plain(instance.name)})")
        return pins[pin]

    def connect(self, instance):
        for pin, bits in instance.pins.items():
            direction = self.direction(instance, pin)
            for bit in bits:
                if bit is None:
                    continue
                if direction == "output":
                    self.set_driver(bit, (instance, pin))
                else:
                    self.loads[bit].append((instance, pin))

    def set_driver(self, net, driver):
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers in {self.path}")
        self.driver[net] = driver

    def macros(self):
        macros = [instance for instance in self.instances.values() if MACRO.fullmatch(instance.cell)]
        if not macros:
            raise NetlistError(f"no SRAM macro in {self.path}")
        return sorted(macros, key=lambda instance: instance.name)

    def registers(self):
        return [instance for instance in self.instances.values() if REGISTER.fullmatch(instance.cell)]


def is_cell(source, pattern):
    return isinstance(source, Instance) and pattern.fullmatch(source.cell) is not None


# The nets from one macro pin back through buffers, inverters and assigns to the register that drives it,
# each with the number of inverters between it and the pin
def trace_to_register(netlist, net, what):
    path = []
    inverters = 0
    while True:
        path.append((net, inverters))
        driver = netlist.driver.get(net)
        if driver is None:
            raise NetlistError(f"{what}: net {net} has no driver")
        source, pin = driver
        if source == "port":
            raise NetlistError(f"{what}: reaches the input port {pin} before a register")
        if source == "assign":
            if pin is None:
                raise NetlistError(f"{what}: tied to a constant")
            net = pin
        elif is_cell(source, BUFFER) or is_cell(source, INVERTER):
            inverters += is_cell(source, INVERTER)
            net = source.net("A")
        elif is_cell(source, REGISTER):
            return path, source
        else:
            raise NetlistError(f"{what}: reaches {source.cell} {plain(source.name)} before a register")


# Every net between a register and the BIST pins of the macros, with the macros behind each. A net's
# depth counts the cells between it and its register.
class Fanout:
    def __init__(self, netlist):
        self.macros = netlist.macros()
        self.kinds = defaultdict(set)
        self.behind = defaultdict(set)
        self.inverted = defaultdict(set)
        self.root_of = {}
        self.parent = {}
        self.depth = {}
        self.roots = {}
        for macro in self.macros:
            for pin, kind in KINDS.items():
                bits = macro.pins.get(pin)
                if not bits:
                    raise NetlistError(f"{plain(macro.name)} has no {pin}")
                for number, net in enumerate(bits):
                    what = f"{plain(macro.name)}/{pin}" + (f"[{len(bits) - 1 - number}]" if len(bits) > 1 else "")
                    if net is None:
                        raise NetlistError(f"{what} is tied to a constant")
                    path, register = trace_to_register(netlist, net, what)
                    root = path[-1][0]
                    self.roots[root] = register
                    for depth, (step, inverters) in enumerate(reversed(path)):
                        self.kinds[step].add(kind)
                        self.behind[step].add(macro.name)
                        self.inverted[step].add(inverters % 2)
                        self.root_of[step] = root
                        self.depth[step] = depth
                    for (step, _), (upper, _) in zip(path, path[1:]):
                        self.parent[step] = upper
        self.other_loads = self.find_other_loads(netlist)

    # Loads of a net and of every net below it that are neither a macro's BIST pin nor a cell of the
    # fan-out, such as the old compare strobe or a register's own hold logic
    def find_other_loads(self, netlist):
        found = defaultdict(set)
        for net in self.kinds:
            names = set()
            pending = [net]
            while pending:
                for load, pin in netlist.loads[pending.pop()]:
                    if load == "assign":
                        if pin not in self.kinds and pin is not None:
                            pending.append(pin)
                    elif load == "port":
                        names.add(f"port {pin}")
                    elif (MACRO.fullmatch(load.cell) and pin in KINDS) or is_cell(load, ANTENNA):
                        continue
                    elif is_cell(load, BUFFER) or is_cell(load, INVERTER):
                        output = load.net("X" if is_cell(load, BUFFER) else "Y")
                        if output not in self.kinds:
                            pending.append(output)
                    else:
                        names.add(f"{load.cell.replace('sg13g2_', '')}.{pin}")
            step = net
            while step is not None:
                found[step] |= names
                step = self.parent.get(step)
        return found

    def kind(self, net):
        return "+".join(kind for kind in KINDS.values() if kind in self.kinds[net])

    def position(self, net):
        return "root" if net in self.roots else "branch"

    def inversion(self, net):
        values = self.inverted[net]
        return "mixed" if len(values) > 1 else ("inverted" if 1 in values else "-")

    def macro_names(self, net):
        return [plain(macro.name) for macro in self.macros if macro.name in self.behind[net]]

    def label(self, names):
        if len(names) == len(self.macros):
            return f"all {len(self.macros)}"
        return " ".join(short(name) for name in names) or "none"

    def order(self, net):
        return list(KINDS.values()).index(self.kind(net).split("+")[0]), self.root_of[net], self.depth[net], net

    def describe(self, netlist):
        print(f"BIST fan-outs of {netlist.path}, {len(self.macros)} macros")
        for root in sorted(self.roots, key=self.order):
            register = self.roots[root]
            pin = "Q_N" if register.pins.get("Q_N") == [root] else "Q"
            nets = [net for net in self.kinds if self.root_of[net] == root]
            inverters = sum(is_cell(netlist.driver[net][0], INVERTER) for net in nets)
            print(f"  {self.kind(root):4} root {root}, {plain(register.name)} ({register.cell} {pin}), "
                  f"{len(nets) - 1} branch nets, {inverters} inverters, macros {self.label(self.macro_names(root))}")


def load_netlist(arguments):
    return Netlist(arguments.netlist, read_directions(arguments.library), arguments.top)


# Rows of the stuck-net campaign: every net of the four control fan-outs, and the root of the data fan-out
def command_fanout(arguments):
    netlist = load_netlist(arguments)
    fanout = Fanout(netlist)
    fanout.describe(netlist)
    nets = [net for net in fanout.kinds if fanout.kinds[net] & CONTROL_KINDS]
    nets += [net for net in fanout.roots if fanout.kinds[net] == {"DIN"}]
    for kind in KINDS.values():
        if not any(kind in fanout.kinds[net] for net in nets):
            raise NetlistError(f"no {kind} net in {arguments.netlist}")

    counts = defaultdict(int)
    rows = []
    for net in sorted(nets, key=fanout.order):
        kind = fanout.kind(net)
        run = f"{kind.lower().replace('+', '_')}_{counts[kind]}"
        counts[kind] += 1
        rows.append([run, kind, fanout.position(net), fanout.inversion(net), net, ",".join(fanout.macro_names(net)),
                     " ".join(sorted(fanout.other_loads[net])) or "-"])
    with open(arguments.output, "w") as file:
        file.write(f"# Written by bist_nets.py fanout from {arguments.netlist}\n")
        file.write("# run\tkind\tposition\tinversion\tnet\tmacros\tother loads\n")
        file.writelines("\t".join(row) + "\n" for row in rows)
    print(f"{len(rows)} nets to hold at 0, in {arguments.output}")
    for run, kind, position, inversion, net, names, others in rows:
        print(f"  {run:8} {position:6} {net}  {fanout.label(names.split(','))}"
              + ("" if inversion == "-" else f"  {inversion}") + ("" if others == "-" else f", also {others}"))


# The nets that decide a comparison: back from a pin's net through every cell but registers, clock gates,
# macros and the partition, to their outputs and the input ports
def cone(netlist, start):
    nets = set()
    boundary = set()
    pending = [start]
    while pending:
        net = pending.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise NetlistError(f"net {net} of the compare path has no driver")
        source, pin = driver
        if source == "assign":
            pending.append(pin)
        elif source == "port":
            boundary.add(("port", pin))
        elif not is_cell(source, KIT_CELL) or is_cell(source, REGISTER) or is_cell(source, CLOCK_GATE):
            boundary.add(source)
        else:
            for input_pin, bits in source.pins.items():
                if netlist.direction(source, input_pin) != "output":
                    pending.extend(bits)
    return nets, boundary


def compare_register(netlist, name):
    found = [register for register in netlist.registers()
             if plain(register.name) in (name, f"{name}_reg") or plain(register.pins.get("Q", [""])[0] or "") == name]
    if len(found) != 1:
        raise NetlistError(f"{len(found)} registers {name} in {netlist.path}, expected 1")
    return found[0]


# Each macro's capture registers are the registers whose D its A_DOUT reaches through buffers. Their clock
# comes through the clock tree's buffers from one clock gate.
def capture_gates(netlist, macros):
    gates = {}
    for macro in macros:
        registers = set()
        pending = [net for net in macro.pins.get("A_DOUT", []) if net is not None]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads[net]:
                if load == "assign":
                    pending.append(pin)
                elif is_cell(load, BUFFER):
                    pending.append(load.net("X"))
                elif is_cell(load, REGISTER) and pin == "D":
                    registers.add(load)
        if not registers:
            raise NetlistError(f"no capture register behind {plain(macro.name)}/A_DOUT")
        found = set()
        for register in registers:
            net = register.net("CLK")
            while True:
                source, pin = netlist.driver.get(net, (None, None))
                if source == "assign":
                    net = pin
                elif is_cell(source, BUFFER) or is_cell(source, INVERTER):
                    net = source.net("A")
                elif is_cell(source, CLOCK_GATE):
                    found.add(source)
                    break
                else:
                    raise NetlistError(f"the clock of capture register {plain(register.name)} comes from no clock gate")
        gates[macro.name] = found
    return gates


def command_compare(arguments):
    netlist = load_netlist(arguments)
    fanout = Fanout(netlist)
    print(f"bist_nets.py compare: the compare path of {arguments.netlist}")

    # Compare path
    groups = []
    for name in COMPARE_REGISTERS:
        register = compare_register(netlist, name)
        nets, _ = cone(netlist, register.net("D"))
        groups.append((f"{name} D", nets, f"{plain(register.name)} ({register.cell})"))

    gates = capture_gates(netlist, fanout.macros)
    enables = set()
    enable_registers = set()
    for found in gates.values():
        for gate in found:
            nets, boundary = cone(netlist, gate.net("GATE"))
            enables |= nets
            enable_registers |= {source for source in boundary if is_cell(source, REGISTER)}
    gate_count = len(set().union(*gates.values()))
    groups.append(("capture clock-gate enables", enables, f"{gate_count} gates for {len(gates)} macros"))

    # The enable comes from a register of the capture, one cycle after the strobe, so we go back through
    # that register to the strobe at its D.
    strobes = set()
    for register in enable_registers:
        strobes |= cone(netlist, register.net("D"))[0]
    groups.append(("capture enable registers D", strobes, f"{len(enable_registers)} registers"))
    if gate_count < len(fanout.macros) or len(enable_registers) < gate_count:
        raise NetlistError(f"{gate_count} capture clock gates and {len(enable_registers)} enable registers "
                           f"for {len(fanout.macros)} macros")

    for group, nets, where in groups:
        print(f"  {group:28} {len(nets):5} nets, {where}")
    fanout.describe(netlist)

    # Shared nets
    shared = sorted((net for net in fanout.kinds if any(net in nets for _, nets, _ in groups)), key=fanout.order)
    if shared:
        print(f"Nets of the BIST pin fan-outs in the compare path")
        for net in shared:
            found_in = ", ".join(group for group, nets, _ in groups if net in nets)
            print(f"  {net}  {fanout.kind(net)} {fanout.position(net)}, macros "
                  f"{fanout.label(fanout.macro_names(net))}, in {found_in}")
        kinds = sorted({kind for net in shared for kind in fanout.kinds[net]}, key=list(KINDS.values()).index)
        print(f"BIST-COMPARE FAIL: {len(shared)} nets of the {'/'.join(kinds)} fan-outs are in the compare path")
        return 1
    print(f"BIST-COMPARE PASS: none of the {len(fanout.kinds)} nets of the BIST pin fan-outs is in the compare path")
    return 0


def read_runs(path):
    rows = []
    for line in read(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise NetlistError(f"cannot read the line '{line}' of {path}")
        rows.append(dict(zip(["run", "kind", "position", "inversion", "net", "macros", "others"], fields)))
    if not rows:
        raise NetlistError(f"no run in {path}")
    return rows


# Compile and simulation time of one run, as /usr/bin/time gave them
def seconds(folder):
    total = 0.0
    for name in ("compile_time.txt", "sim_time.txt"):
        path = os.path.join(folder, name)
        found = re.search(r"([\d.]+) s\s*$", read(path)) if os.path.exists(path) else None
        if found is None:
            return "-"
        total += float(found.group(1))
    return f"{total:.0f} s"


# Why a run failed, from its stuck-net line
def miss(verdict, done, passed, names, expected):
    if verdict == "PASS":
        return "-"
    if done != "1":
        return "not done"
    if passed != "0":
        return "escape, reads a pass"
    if "unknown" in names:
        return "unknown fail bits"
    named = set(names.split())
    return ", ".join(text for text, count in (("names others too", len(named - set(expected))),
                                              ("misses some", len(set(expected) - named))) if count)


# One row a run, judged by the bench's own stuck-net line
def command_table(arguments):
    rows = read_runs(arguments.runs)
    every = max(len(row["macros"].split(",")) for row in rows)
    table = [["net", "kind", "position", "macros behind it", "status", "fail bits named", "verdict", "why",
              "other loads behind it", "run", "time"]]
    verdicts = []
    for row in rows:
        folder = os.path.join(arguments.folder, row["run"])
        log = read(os.path.join(folder, "sim.log")) if os.path.exists(os.path.join(folder, "sim.log")) else ""
        found = FAULT_LINE.findall(log)
        time = seconds(folder)
        macros = row["macros"].split(",")
        behind = f"all {every}" if len(macros) == every else " ".join(short(name) for name in macros)
        if row["inversion"] != "-":
            behind += f" ({row['inversion']})"
        if len(found) != 1:
            verdicts.append("none")
            table.append([row["net"], row["kind"], row["position"], behind, "-", "-", "no verdict", "-",
                          row["others"], row["run"], time])
            continue
        verdict, status, done, passed, names = found[0]
        named = re.sub(r"u_(\S+?)\.u_macro", r"\1", names)
        if len(named.split()) == every and "unknown" not in named:
            named = f"all {every}"
        verdicts.append(verdict)
        table.append([row["net"], row["kind"], row["position"], behind, status, named, verdict,
                      miss(verdict, done, passed, names, macros), row["others"], row["run"], time])

    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    text = [f"Written by bist_nets.py table from {arguments.runs}"]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table]
    passed = verdicts.count("PASS")
    failed = verdicts.count("FAIL")
    missing = verdicts.count("none")
    summary = f"{len(rows)} nets held at 0, {passed} PASS, {failed} FAIL, {missing} without a verdict"
    if arguments.before:
        text.append(f"BIST-FAULTS-BEFORE {'FAIL' if missing else 'DONE'}: {summary}")
    else:
        text.append(f"BIST-FAULTS {'PASS' if passed == len(rows) else 'FAIL'}: {summary}")
    with open(arguments.output, "w") as file:
        file.write("\n".join(text) + "\n")
    print("\n".join(text[1:]))
    return 1 if missing or (failed and not arguments.before) else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)

    for name, run in (("fanout", command_fanout), ("compare", command_compare)):
        command = commands.add_parser(name)
        command.add_argument("netlist")
        command.add_argument("--library", action="append", default=[], required=True)
        command.add_argument("--top", default="cbe_top")
        if name == "fanout":
            command.add_argument("--output", required=True)
        command.set_defaults(run=run)

    table = commands.add_parser("table")
    table.add_argument("runs")
    table.add_argument("folder")
    table.add_argument("--output", required=True)
    table.add_argument("--before", action="store_true")
    table.set_defaults(run=command_table)

    arguments = parser.parse_args()
    try:
        sys.exit(arguments.run(arguments) or 0)
    except NetlistError as problem:
        print(f"bist_nets.py {sys.argv[1]}: {problem}")
        sys.exit(2)


if __name__ == "__main__":
    main()
