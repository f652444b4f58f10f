#!/usr/bin/env python3
"""Stuck nets at the macro pins of a flat cbe_top netlist, for the gate-level fault tests of release 1.3 and
the test-coverage table."""

import argparse
import csv
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "bist", "sim"))

import bist_nets
from bist_nets import NetlistError, is_cell, plain, short

TIE = re.compile(r"sg13g2_tie(hi|lo)")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
MACRO_MODEL = "i_SRAM_1P_behavioral_bm_bist"
MACRO_SIZE = re.compile(r"RM_IHPSG13_1P_(\d+)x\d+_\w+")
STROBE_REGISTER = "u_mbist.u_compare_read"
COUNT_BITS_READ = 5

# Pins of the table, by port, in the order of its rows
CONTROLS = {"functional": ["A_MEN", "A_WEN", "A_REN"], "BIST": ["A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]}
BUSES = {"functional": ["A_ADDR", "A_DIN", "A_BM"], "BIST": ["A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"]}
PORT_OF = {pin: port for group in (CONTROLS, BUSES) for port, pins in group.items() for pin in pins}
SITE_FIELDS = ["site", "kind", "pin", "port", "position", "net", "driver", "macros", "pins", "scan", "values"]


def load(path, libraries, top="cbe_top"):
    return bist_nets.Netlist(path, bist_nets.read_directions(libraries), top)


def output_net(instance, netlist):
    nets = [bits[0] for pin, bits in instance.pins.items()
            if netlist.direction(instance, pin) == "output" and len(bits) == 1 and bits[0] is not None]
    return nets


# Back from a macro pin's net through buffers, delay cells, inverters and assigns to the first other driver.
# Gives the nets on the way, pin first, and that driver.
def trace_back(netlist, net, what):
    path = []
    while True:
        if net in path:
            raise NetlistError(f"{what}: a loop through {net}")
        path.append(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise NetlistError(f"{what}: net {net} has no driver")
        source, pin = driver
        if source == "assign":
            if pin is None:
                return path, ("constant", None)
            net = pin
        elif source == "port":
            return path, ("port", pin)
        elif is_cell(source, bist_nets.BUFFER) or is_cell(source, bist_nets.INVERTER):
            net = source.net("A")
        else:
            return path, ("cell", source)


def describe_driver(driver):
    kind, source = driver
    if kind == "cell":
        return f"{source.cell.replace('sg13g2_', '')} {plain(source.name)}"
    return f"{kind} {source}" if source else kind


# Forward through buffers, inverters and assigns: the macro pins that a net drives, as (macro, pin, bit)
def pins_behind(netlist, net, macro_names):
    found = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads[net]:
            if load == "assign":
                if pin is not None:
                    pending.append(pin)
            elif load == "port":
                continue
            elif load.name in macro_names:
                bits = load.pins[pin]
                for number, bit in enumerate(bits):
                    if bit == net:
                        found.add((load.name, pin, len(bits) - 1 - number))
            elif is_cell(load, bist_nets.BUFFER) or is_cell(load, bist_nets.INVERTER):
                pending.extend(output_net(load, netlist))
    return found


# Scan observation: forward from a net through combinational cells to the D or SCD input of a scan flop.
# Macro pins, clock gates and other registers end a path. Gives the first flop found at each input kind.
def scan_observation(netlist, net):
    found = {}
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads[net]:
            if load == "assign":
                if pin is not None:
                    pending.append(pin)
            elif load == "port":
                found.setdefault("port", f"port {pin}")
            elif not is_cell(load, bist_nets.KIT_CELL):
                if not bist_nets.MACRO.fullmatch(load.cell):
                    found.setdefault("partition", f"{plain(load.name)}.{pin}")
            elif is_cell(load, SCAN_FLOP):
                if pin in ("D", "SCD"):
                    found.setdefault(pin, plain(load.name))
            elif is_cell(load, bist_nets.REGISTER) or is_cell(load, bist_nets.CLOCK_GATE) \
                    or is_cell(load, bist_nets.ANTENNA):
                continue
            else:
                pending.extend(output_net(load, netlist))
    return found


def scan_text(found):
    if "partition" in found:
        raise NetlistError(f"a net reaches the partition at {found['partition']}, which the scan query does not follow")
    parts = []
    if "D" in found:
        parts.append(f"D of {found['D']}")
    if "SCD" in found:
        parts.append(f"SCD of {found['SCD']}")
    return ", ".join(parts) or "-"


# bist_nets.compare_register also matches a register by its output net, and fails on a register written with
# an empty .Q(), as a spare flop may be. We match by name alone.
def named_register(netlist, name):
    found = [register for register in netlist.registers() if plain(register.name) in (name, f"{name}_reg")]
    if len(found) != 1:
        raise NetlistError(f"{len(found)} registers {name} in {netlist.path}, expected 1")
    return found[0]


# The strobe tree: every net from the compare_read register's output through buffers to the cells that take
# it, with the capture macros whose clock-gate enable it reaches and whether it reaches check_issued
def strobe_rows(netlist):
    root = named_register(netlist, STROBE_REGISTER).net("Q")
    macros = netlist.macros()

    # The strobe's share of each macro's capture: the clock-gate enables and the registers behind them
    gates = bist_nets.capture_gates(netlist, macros)
    reaches = defaultdict(set)
    for macro, found in gates.items():
        for gate in found:
            nets, boundary = bist_nets.cone(netlist, gate.net("GATE"))
            for source in boundary:
                if is_cell(source, bist_nets.REGISTER):
                    nets |= bist_nets.cone(netlist, source.net("D"))[0]
            for net in nets:
                reaches[net].add(macro)
    check = named_register(netlist, "u_mbist.check_issued")
    check_cone = bist_nets.cone(netlist, check.net("D"))[0]

    rows = []
    pending = [(root, "root")]
    while pending:
        net, position = pending.pop(0)
        loads = []
        for load, pin in netlist.loads[net]:
            if load == "assign":
                if pin is not None:
                    pending.append((pin, "branch"))
            elif load == "port":
                loads.append(f"port {pin}")
            elif is_cell(load, bist_nets.BUFFER) or is_cell(load, bist_nets.INVERTER):
                pending.extend((output, "branch") for output in output_net(load, netlist))
            elif not is_cell(load, bist_nets.ANTENNA):
                loads.append(f"{load.cell.replace('sg13g2_', '')} {plain(load.name)}.{pin}")
        behind = [plain(macro.name) for macro in macros if macro.name in reaches[net]]
        rows.append({"net": net, "position": position, "macros": behind, "check": net in check_cone,
                     "loads": sorted(loads)})
    if not any(row["macros"] for row in rows):
        raise NetlistError(f"the output of {STROBE_REGISTER} reaches no capture clock gate")
    return rows


# Every net of the four BIST control fan-outs, as bist_nets.py fanout finds them
def bist_control_nets(netlist):
    fanout = bist_nets.Fanout(netlist)
    nets = [net for net in fanout.kinds if fanout.kinds[net] & bist_nets.CONTROL_KINDS]
    return fanout, sorted(nets, key=fanout.order)


class Site:
    def __init__(self, kind, pin, position, net, driver):
        self.kind = kind
        self.pin = pin
        self.position = position
        self.net = net
        self.driver = driver
        self.pins = set()
        self.scan = "-"
        self.values = "0 1"


# The rows of the table: every net of the control fan-outs of both ports, and a seeded sample of bus bits of
# every macro, held at the net on the macro's pin
def coverage_sites(netlist, seed, sample):
    macros = netlist.macros()
    names = {macro.name for macro in macros}
    sites = {}

    def add(kind, pin, position, net, driver):
        if net not in sites:
            sites[net] = Site(kind, pin, position, net, driver)
            sites[net].pins = pins_behind(netlist, net, names)
        return sites[net]

    # Functional controls: from the pin back to the clamp
    for macro in macros:
        for pin in CONTROLS["functional"]:
            bits = macro.pins.get(pin)
            if not bits or len(bits) != 1 or bits[0] is None:
                raise NetlistError(f"{plain(macro.name)} has no net on {pin}")
            path, driver = trace_back(netlist, bits[0], f"{plain(macro.name)}/{pin}")
            if driver[0] != "cell" or not driver[1].cell.startswith("sg13g2_and2"):
                raise NetlistError(f"{plain(macro.name)}/{pin} comes from {describe_driver(driver)}, not a clamp")
            for net in reversed(path):
                add("control", pin, "root" if net == path[-1] else "branch", net, describe_driver(driver))

    # BIST controls, root and every branch
    fanout, nets = bist_control_nets(netlist)
    for net in nets:
        kind = fanout.kind(net)
        if "+" in kind:
            raise NetlistError(f"net {net} belongs to the {kind} fan-outs at once")
        register = fanout.roots[fanout.root_of[net]]
        add("control", f"A_BIST_{kind}", fanout.position(net), net,
            f"{register.cell.replace('sg13g2_', '')} {plain(register.name)}")

    # Bus bits, drawn per macro and bus in a fixed order
    generator = random.Random(seed)
    for macro in macros:
        for pin in BUSES["functional"] + BUSES["BIST"]:
            bits = macro.pins.get(pin)
            if not bits:
                raise NetlistError(f"{plain(macro.name)} has no {pin}")
            width = len(bits)
            for bit in sorted(generator.sample(range(width), min(sample, width))):
                net = bits[width - 1 - bit]
                if net is None:
                    raise NetlistError(f"{plain(macro.name)}/{pin}[{bit}] is tied to a constant in the netlist")
                path, driver = trace_back(netlist, net, f"{plain(macro.name)}/{pin}[{bit}]")
                site = add("bus", pin, "pin", net, describe_driver(driver))
                if driver[0] == "cell" and TIE.fullmatch(driver[1].cell):
                    site.values = "0" if driver[1].cell.endswith("hi") else "1"
                    site.driver = f"{describe_driver(driver)}, ties it to {1 - int(site.values)}"

    for site in sites.values():
        site.scan = scan_text(scan_observation(netlist, site.net))
    return list(sites.values())


def pin_label(pins, every):
    by_macro = defaultdict(list)
    for macro, pin, bit in sorted(pins):
        by_macro[short(macro)].append((pin, bit))
    found = list(by_macro.values())
    if len(by_macro) == every and len({tuple(pins) for pins in found}) == 1:
        return f"all {every}" + ("" if len(found[0]) == 1 else f", {len(found[0])} pins each")
    parts = []
    for macro, pins in by_macro.items():
        if len(pins) > 1:
            parts.append(f"{macro} {len(pins)} pins")
        elif pins[0][0] in CONTROLS["functional"] + CONTROLS["BIST"]:
            parts.append(macro)
        else:
            parts.append(f"{macro}[{pins[0][1]}]")
    return " ".join(parts)


def write_sites(path, rows, header):
    with open(path, "w") as file:
        file.write(f"# {header}\n")
        file.write("# " + "\t".join(SITE_FIELDS) + "\n")
        for row in rows:
            file.write("\t".join(str(row[field]) for field in SITE_FIELDS) + "\n")


def read_sites(path):
    rows = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(SITE_FIELDS):
                raise NetlistError(f"cannot read the line '{line.strip()}' of {path}")
            rows.append(dict(zip(SITE_FIELDS, fields)))
    if not rows:
        raise NetlistError(f"no site in {path}")
    return rows


def site_rows(sites, macros):
    rows = []
    every = len(macros)
    for number, site in enumerate(sites):
        macro_set = sorted({macro for macro, _, _ in site.pins})
        rows.append({"site": f"s{number:03d}", "kind": site.kind, "pin": site.pin, "port": PORT_OF[site.pin],
                     "position": site.position, "net": site.net, "driver": site.driver,
                     "macros": ",".join(plain(macro) for macro in macro_set),
                     "pins": pin_label(site.pins, every), "scan": site.scan, "values": site.values})
    return rows


def command_sites(arguments):
    netlist = load(arguments.netlist, arguments.library)
    macros = netlist.macros()
    sites = coverage_sites(netlist, arguments.seed, arguments.sample)
    rows = site_rows(sites, macros)
    header = (f"Written by eco/coverage/macro_pins.py sites from {arguments.netlist}, seed {arguments.seed}, "
              f"{arguments.sample} bit{'' if arguments.sample == 1 else 's'} of each bus of each macro")
    write_sites(arguments.output, rows, header)
    counts = defaultdict(int)
    for row in rows:
        counts[row["pin"]] += 1
    print(f"{len(rows)} nets in {arguments.output}, " + ", ".join(f"{pin} {count}" for pin, count in counts.items()))
    return 0


def command_strobe(arguments):
    netlist = load(arguments.netlist, arguments.library)
    macros = netlist.macros()
    rows = []
    for number, row in enumerate(strobe_rows(netlist)):
        behind = f"all {len(macros)}" if len(row["macros"]) == len(macros) else \
            " ".join(short(name) for name in row["macros"]) or "none"
        loads = " ".join(row["loads"]) or "-"
        rows.append({"site": f"s{number:03d}", "kind": "strobe", "pin": "strobe", "port": "BIST",
                     "position": row["position"], "net": row["net"], "driver": STROBE_REGISTER,
                     "macros": ",".join(row["macros"]),
                     "pins": behind + (", check_issued" if row["check"] else ""), "scan": "-", "values": "0"})
        print(f"  {row['position']:6} {row['net']}  capture of {behind}"
              + (", check_issued" if row["check"] else "") + f", loads {loads}")
    write_sites(arguments.output, rows, f"Written by eco/coverage/macro_pins.py strobe from {arguments.netlist}")
    print(f"{len(rows)} nets of the strobe tree in {arguments.output}")
    return 0


def command_controls(arguments):
    netlist = load(arguments.netlist, arguments.library)
    macros = netlist.macros()
    names = {macro.name for macro in macros}
    fanout, nets = bist_control_nets(netlist)
    rows = []
    for number, net in enumerate(nets):
        register = fanout.roots[fanout.root_of[net]]
        rows.append({"site": f"s{number:03d}", "kind": "control", "pin": f"A_BIST_{fanout.kind(net)}", "port": "BIST",
                     "position": fanout.position(net), "net": net,
                     "driver": f"{register.cell.replace('sg13g2_', '')} {plain(register.name)}",
                     "macros": ",".join(fanout.macro_names(net)),
                     "pins": pin_label(pins_behind(netlist, net, names), len(macros)),
                     "scan": " ".join(sorted(fanout.other_loads[net])) or "-", "values": "1"})
    write_sites(arguments.output, rows, f"Written by eco/coverage/macro_pins.py controls from {arguments.netlist}")
    print(f"{len(rows)} nets of the BIST control fan-outs in {arguments.output}")
    return 0


# Bench includes

def reference(name, pin):
    return f"dut.{name}{' ' if name.startswith(chr(92)) else ''}.{pin}"


def force_target(net):
    return f"dut.{net}{' ' if net.startswith(chr(92)) and not net.endswith(' ') else ''}"


# plant_fault() holds the net of site +fault at +fault_value from time 0, and names it in the log. A run
# without +fault plants nothing.
def fault_task(rows):
    text = ["task automatic plant_fault();",
            "  int site;",
            "  int value;",
            "  site = -1;",
            "  value = 0;",
            "  if (!$value$plusargs(\"fault=%d\", site)) begin",
            "    $display(\"planted fault: none\");",
            "    return;",
            "  end",
            "  void'($value$plusargs(\"fault_value=%d\", value));",
            "  case (site)"]
    for number, row in enumerate(rows):
        target = force_target(row["net"])
        text.append(f"    {number}: if (value) force {target} = 1'b1; else force {target} = 1'b0;")
    text += ["    default: begin",
             "      $display(\"planted fault: no site %0d\", site);",
             "      $finish;",
             "    end",
             "  endcase",
             "  $display(\"planted fault: site %0d, net %s held at %0d\", site, fault_nets[site], value);",
             "endtask"]
    names = ",\n  ".join('"' + row["net"].replace("\\", "\\\\").rstrip() + '"' for row in rows)
    return [f"localparam int FAULT_SITES = {len(rows)};", f"string fault_nets [FAULT_SITES] = '{{\n  {names}\n}};"] + text


# The clock nets of every macro's capture registers, the registers whose D its A_DOUT reaches through buffers
def capture_clocks(netlist, macros):
    clocks = set()
    for macro in macros:
        pending = [net for net in macro.pins.get("A_DOUT", []) if net is not None]
        seen = set()
        registers = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads[net]:
                if load == "assign":
                    if pin is not None:
                        pending.append(pin)
                elif is_cell(load, bist_nets.BUFFER):
                    pending.extend(output_net(load, netlist))
                elif is_cell(load, bist_nets.REGISTER) and pin == "D":
                    registers.add(load)
        if not registers:
            raise NetlistError(f"no capture register behind {plain(macro.name)}/A_DOUT")
        clocks |= {register.net("CLK") for register in registers}
    return sorted(clocks)


def command_include(arguments):
    netlist = load(arguments.netlist, arguments.library)
    macros = netlist.macros()
    names = [macro.name for macro in macros]
    rows = read_sites(arguments.sites)
    for row in rows:
        if row["net"] not in netlist.driver:
            raise NetlistError(f"no net {row['net']} driven in {arguments.netlist}")

    def pins(pin):
        return "{\n  " + ",\n  ".join(reference(name, pin) for name in reversed(names)) + "\n}"

    initialise = []
    for number, macro in enumerate(macros):
        size = MACRO_SIZE.fullmatch(macro.cell)
        if size is None:
            raise NetlistError(f"no model of {macro.cell} to initialise")
        model = reference(macro.name, MACRO_MODEL)
        if arguments.bench == "bist":
            initialise.append(f"  for (int word = 0; word < {size.group(1)}; word++) {model}.memory[word] = '0;")
            initialise.append(f"  {model}.dr_r = '0;")
        else:
            initialise.append(f"  for (int word = 0; word < {size.group(1)}; word++) "
                              f"{model}.memory[word] = preload ? '0 : {{$random(seed), $random(seed)}};")
            initialise.append(f"  {model}.dr_r = preload ? '0 : {{$random(seed), $random(seed)}};")

    text = [f"// Written by eco/coverage/macro_pins.py include from {arguments.netlist} and {arguments.sites}"]
    if arguments.bench == "bist":
        text.append(f"localparam int BIST_MACROS = {len(names)};")
    text.append(f"string macro_names [{len(names)}] = '{{\n  " + ",\n  ".join(f'"{plain(name)}"' for name in names)
                + "\n};")
    for wire, pin in (("macro_bist_enable", "A_BIST_EN"), ("macro_bist_select", "A_BIST_MEN"),
                      ("macro_bist_write", "A_BIST_WEN"), ("macro_bist_read", "A_BIST_REN"),
                      ("macro_select", "A_MEN"), ("macro_write", "A_WEN"), ("macro_read", "A_REN")):
        text.append(f"wire [{len(names) - 1}:0] {wire} = {pins(pin)};")
    if arguments.bench == "bist":
        # The 1.2 bench judges a stuck net only against an expected status, which these runs leave to the
        # table, so it gets no expectation and no description of its own.
        text += ['string fault_macro = "";', 'string fault_description = "";', "localparam bit FAULT_EXPECTED = 1'b0;",
                 f"localparam logic [{len(names) - 1}:0] EXPECTED_FAIL = '0;",
                 "task automatic initialise_macros();"]
    else:
        # Silicon powers up with some value in every word. Seeded random contents stand for it, so a fault that
        # stops the BIST's writes leaves lists that differ from the model's rather than unknown ones. With
        # +preload every word holds 0 instead, as a passing BIST leaves it, and the bench skips the BIST.
        text += ["task automatic initialise_macros();", "  int seed;", "  bit preload;", "  seed = 1;",
                 "  preload = $test$plusargs(\"preload\");",
                 "  void'($value$plusargs(\"contents_seed=%d\", seed));"]
    # The capture registers start unknown too. A strobe that never reaches them would leave their fail bits
    # unknown, where silicon holds some value and fails, so one clock pulse on their clock nets at time 0
    # loads the output latches' values. A passing run loads them again at every read.
    clocks = [force_target(net) for net in capture_clocks(netlist, macros)]
    initialise.append("  #0.1;")
    for value in ("1'b0", "1'b1", "1'b0"):
        initialise += [f"  force {clock} = {value};" for clock in clocks] + ["  #0.1;"]
    initialise += [f"  release {clock};" for clock in clocks]
    text += initialise + ["endtask"] + fault_task(rows)
    with open(arguments.output, "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"{arguments.output}: {len(names)} macros, {len(rows)} fault sites")
    return 0


# A site by its pin and the one macro behind it, for a planted fault
def command_find(arguments):
    rows = [row for row in read_sites(arguments.sites)
            if row["pin"] == arguments.pin and row["macros"] == arguments.macro]
    roots = [row for row in rows if row["position"] in ("root", "pin")]
    if len(roots) != 1:
        raise NetlistError(f"{len(roots)} sites of {arguments.pin} with {arguments.macro} alone in {arguments.sites}")
    print(site_number(roots[0]))
    return 0


# A copy of the top whose compare_count registers always read the March's read count, so that bist_pass
# no longer depends on the count
def command_uncount(arguments):
    netlist = load(arguments.netlist, arguments.library)
    text = read_text(arguments.netlist)
    registers = sorted((register for register in netlist.registers()
                        if re.fullmatch(r"u_mbist\.compare_count\[\d+\]_reg", plain(register.name))),
                       key=lambda register: int(re.search(r"\[(\d+)\]", register.name).group(1)))
    width = len(registers)
    if width == 0 or arguments.count >> width:
        raise NetlistError(f"{width} compare_count registers in {arguments.netlist}, too few for {arguments.count}")
    wires = []
    assigns = []
    for bit, register in enumerate(registers):
        net = register.net("Q")
        name = re.escape(register.name) + (r"\s+" if register.name.startswith("\\") else r"\s*")
        match = re.search(r"^\s*\w+\s+" + name + r"\(", text, re.MULTILINE)
        if match is None:
            raise NetlistError(f"no instance {plain(register.name)} in the text of {arguments.netlist}")
        end = text.index(";", match.end())
        statement = text[match.start():end]
        pin = re.search(r"\.Q\(\s*" + re.escape(net) + r"\s*\)", statement)
        if pin is None:
            raise NetlistError(f"no .Q({net}) on {plain(register.name)}")
        spare = f"coverage_uncounted_{bit}"
        text = text[:match.start()] + statement[:pin.start()] + f".Q({spare})" + statement[pin.end():] + text[end:]
        wires.append(f" wire {spare};\n")
        target = net + (" " if net.startswith("\\") else "")
        assigns.append(f" assign {target}= 1'b{arguments.count >> bit & 1};\n")
    first_wire = re.search(r"^\s*wire\s", text, re.MULTILINE).start()
    text = text[:first_wire] + "".join(wires) + text[first_wire:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(assigns) + text[end:]
    with open(arguments.output, "w") as file:
        file.write(f"// Written by eco/coverage/macro_pins.py uncount from {arguments.netlist}: compare_count "
                   f"reads {arguments.count} always\n" + text)
    print(f"{arguments.output}: {width} compare_count registers disconnected, the count reads {arguments.count}")
    return 0


# Run logs

PLANTED = re.compile(r"^planted fault: site (\d+), net (.*) held at (\d)$", re.MULTILINE)
BIST_STATUS = re.compile(r"^BIST command at cycle \d+, bist_done read at cycle \d+ after \d+ status reads, "
                         r"status ([0-9a-fA-FxXzZ]+)$", re.MULTILINE)
BIST_VERDICT = re.compile(r"^SIM-BIST (PASS|FAIL)", re.MULTILINE)
PATTERN_VERDICT = re.compile(r"^SIM-PATTERN (PASS|FAIL): (.*)$", re.MULTILINE)
STATUS_DONE = 2
STATUS_PASS = 3
STATUS_FAIL_LSB = 4

# Fail bits in the order of the status word, which is the order of the macros' names
STATUS_MACROS = ["u_code_a[0].u_macro", "u_code_a[1].u_macro", "u_code_a[2].u_macro", "u_code_a[3].u_macro",
                 "u_code_b[0].u_macro", "u_code_b[1].u_macro", "u_code_b[2].u_macro", "u_code_b[3].u_macro",
                 "u_count_a.u_macro", "u_count_b.u_macro"]


def run_name(bench, site, value):
    return f"{bench}_{site}_{value}"


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError:
        return None


def run_time(folder):
    found = re.search(r"([\d.]+) s\s*$", read_text(os.path.join(folder, "time.txt")) or "")
    return float(found.group(1)) if found else None


def status_bit(status, bit):
    digit = status[-1 - bit // 4] if bit // 4 < len(status) else "0"
    if digit.lower() in "xz":
        return None
    return int(digit, 16) >> (bit % 4) & 1


# One run judged from its log: (outcome, detail), where outcome is caught, missed or not judged
def judge_run(folder, bench, site, value, net):
    log = read_text(os.path.join(folder, "sim.log"))
    exit_status = (read_text(os.path.join(folder, "exit.txt")) or "").strip()
    if log is None:
        return "not judged", "no log"
    if exit_status == "124":
        return "not judged", "timed out"
    if exit_status != "0":
        return "not judged", f"exit status {exit_status or 'unknown'}"
    planted = PLANTED.findall(log)
    if len(planted) != 1 or int(planted[0][0]) != site or plain(planted[0][1]) != plain(net).rstrip() \
            or int(planted[0][2]) != value:
        return "not judged", "the log does not name the planted fault"
    if bench == "bist":
        status = BIST_STATUS.findall(log)
        if len(status) != 1 or len(BIST_VERDICT.findall(log)) != 1:
            return "not judged", "no status line"
        status = status[0].lower()
        done = status_bit(status, STATUS_DONE)
        passed = status_bit(status, STATUS_PASS)
        fails = [status_bit(status, STATUS_FAIL_LSB + k) for k in range(len(STATUS_MACROS))]
        if done is None or passed is None:
            return "not judged", f"status {status[-4:]} unknown"
        named = [short(name) for name, bit in zip(STATUS_MACROS, fails) if bit != 0]
        named = f"all {len(named)}" if len(named) == len(STATUS_MACROS) else " ".join(named) or "none"
        if None in fails:
            named += " (some unknown)"
        detail = f"status {status[-4:]}, " + ("" if done else "not done, ") + f"fail bits {named}"
        return ("caught" if passed == 0 else "missed"), detail
    verdict = PATTERN_VERDICT.findall(log)
    if len(verdict) != 1:
        return "not judged", "no verdict line"
    if verdict[0][0] == "PASS":
        return "missed", "all mask bytes equal"
    found = re.match(r"(\d+) of (\d+) mask bytes differ from the model's, (\d+) of them unknown", verdict[0][1])
    if found is None:
        return "not judged", "cannot read the verdict line"
    return "caught", f"{found.group(1)} of {found.group(2)} bytes differ" + \
        (f", {found.group(3)} unknown" if found.group(3) != "0" else "")


# In the full mode every fault runs in both benches. In the own mode each bench runs only the faults of its
# own port, and the pattern also A_BIST_EN at 1, which takes the functional port away.
def runs_in(row, value, bench, mode):
    if str(value) not in row["values"].split():
        return False
    if mode == "full":
        return True
    if bench == "bist":
        return row["port"] == "BIST"
    return row["port"] == "functional" or (row["pin"] == "A_BIST_EN" and str(value) == "1")


NOT_RUN = {"bist": "not run, the macro takes only its BIST pins while A_BIST_EN is high",
           "pattern": "not run, the macro takes only its functional pins while A_BIST_EN is low, and the pattern "
                      "starts from the lists that a passing BIST leaves"}


def write_runs(path, rows, benches, mode):
    with open(path, "w") as file:
        for row in rows:
            for value in row["values"].split():
                for bench in benches:
                    if runs_in(row, value, bench, mode):
                        file.write(run_name(bench, row["site"], value) + "\n")


def command_runs(arguments):
    rows = read_sites(arguments.sites)
    if arguments.only:
        rows = [row for row in rows if re.fullmatch(arguments.only, row["pin"])]
        if not rows:
            raise NetlistError(f"no site of {arguments.sites} has a pin matching {arguments.only}")
    write_runs(arguments.output, rows, arguments.bench, arguments.mode)
    return 0


def site_number(row):
    return int(row["site"][1:])


def time_figures(times):
    times = [time for time in times if time is not None]
    if not times:
        return "no run time"
    return f"{len(times)} runs, {min(times):.0f} to {max(times):.0f} s, mean {sum(times) / len(times):.0f} s"


# Strobe stuck at 0: every run must make the BIST fail
def command_strobe_table(arguments):
    rows = read_sites(arguments.sites)
    lines = [f"Written by eco/coverage/macro_pins.py strobe-table from {arguments.sites}",
             f"{'run':16} {'position':8} {'net':34} {'capture of':40} {'outcome':11} status"]
    outcomes = []
    times = []
    for row in rows:
        run = run_name("bist", row["site"], 0)
        folder = os.path.join(arguments.folder, run)
        outcome, detail = judge_run(folder, "bist", site_number(row), 0, row["net"])
        times.append(run_time(folder))
        outcomes.append(outcome)
        # The specification: a broken strobe fails the BIST with no fail bit, and a branch that misses capture
        # registers sets their macros' fail bits
        if "check_issued" in row["pins"]:
            expected, wanted = "no fail bit", "none"
        else:
            macros = [short(name) for name in row["macros"].split(",")]
            expected = "the fail bits of the macros behind it"
            wanted = f"all {len(macros)}" if len(macros) == len(STATUS_MACROS) else " ".join(macros)
        agrees = detail.endswith(f"fail bits {wanted}")
        lines.append(f"{run:16} {row['position']:8} {plain(row['net']):34} {row['pins']:40} "
                     f"{'BIST fails' if outcome == 'caught' else outcome:11} {detail}, "
                     f"{'as' if agrees else 'not as'} the specification says ({expected})")
    caught = outcomes.count("caught")
    unjudged = len(outcomes) - caught - outcomes.count("missed")
    summary = f"{len(rows)} strobe nets held at 0, {caught} make the BIST fail, {outcomes.count('missed')} read a " \
              f"pass, {unjudged} not judged; {time_figures(times)}"
    lines.append(f"STROBE-FAULTS {'PASS' if caught == len(rows) else 'FAIL'}: {summary}")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    return 0 if caught == len(rows) else 1


# BIST controls held at 1: what the status says, with no claim to judge
def command_high_table(arguments):
    rows = read_sites(arguments.sites)
    lines = [f"Written by eco/coverage/macro_pins.py high-table from {arguments.sites}",
             f"{'run':16} {'pin':11} {'position':8} {'net':26} {'macros behind it':44} {'BIST':11} status"]
    outcomes = []
    times = []
    for row in rows:
        run = run_name("bist", row["site"], 1)
        folder = os.path.join(arguments.folder, run)
        outcome, detail = judge_run(folder, "bist", site_number(row), 1, row["net"])
        times.append(run_time(folder))
        outcomes.append(outcome)
        word = {"caught": "fails", "missed": "passes"}.get(outcome, outcome)

        # The bench's own verdict also counts the operations at the pins, which the status does not
        own = BIST_VERDICT.findall(read_text(os.path.join(folder, "sim.log")) or "")
        lines.append(f"{run:16} {row['pin']:11} {row['position']:8} {plain(row['net']):26} {row['pins']:44} "
                     f"{word:11} {detail}; the bench's own check at the pins {own[0] if len(own) == 1 else '-'}")
    unjudged = len(outcomes) - outcomes.count("caught") - outcomes.count("missed")
    summary = f"{len(rows)} BIST control nets held at 1, the BIST fails in {outcomes.count('caught')} and passes " \
              f"in {outcomes.count('missed')}, {unjudged} not judged; {time_figures(times)}"
    lines.append(f"BIST-CONTROLS-HIGH {'DONE' if unjudged == 0 else 'FAIL'}: {summary}")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    return 0 if unjudged == 0 else 1


# Faults that no test can see, with the reason, and what would catch the others
def unchanged_reason(row, value):
    pin = row["pin"]
    if row["kind"] == "bus" and row["values"] != "0 1" and str(value) not in row["values"].split():
        return "the tie cell gives the pin this value already"
    if pin == "A_BIST_MEN" and value == 1:
        return ("the macro acts only with a write or read enable, and the March raises A_BIST_MEN with each of "
                "them (What a stuck BIST control does)")
    if pin == "A_MEN" and value == 1:
        return ("the macro acts only with A_WEN or A_REN, and the partition raises A_MEN with each of them, so "
                "no operation changes")
    count_bit = re.fullmatch(r"count_[ab]\[(\d+)\]", row["pins"])
    if pin in ("A_DIN", "A_BM") and count_bit and int(count_bit.group(1)) >= COUNT_BITS_READ:
        return (f"the partition reads only bits {COUNT_BITS_READ - 1}:0 of the count word, and the BIST writes "
                "every word through its own port before it reads it")
    return None


def catcher(row, value):
    pin = row["pin"]
    if pin in ("A_BM", "A_DIN", "A_ADDR"):
        return (f"a functional pattern that writes {1 - value if pin != 'A_ADDR' else 'both aliased words'} "
                "through this pin and makes a mask depend on what it reads back, or a memory test through the "
                "functional port")
    if pin in ("A_MEN", "A_WEN", "A_REN"):
        return "a functional pattern whose masks depend on this enable of this macro, or a memory test through " \
               "the functional port"
    if pin.startswith("A_BIST"):
        return "a BIST check of this pin's effect, such as the bench's count of operations at the pins"
    return "-"


MODES = {"full": "Every fault ran in both benches.",
         "own": "Each bench ran only the faults of its own port, and the pattern also A_BIST_EN at 1, from the "
                "lists that a passing BIST leaves. The other rows read not run, with the reason."}

TABLE_COLUMNS = ["pin", "port", "position", "net", "driver", "macro pins", "held at", "scan", "memory BIST",
                 "BIST detail", "functional pattern", "pattern detail", "result", "reason or what would catch it",
                 "runs"]


def command_table(arguments):
    rows = read_sites(arguments.sites)
    table = []
    unjudged_runs = 0
    counts = defaultdict(lambda: defaultdict(int))
    times = defaultdict(list)
    for row in rows:
        for value in (0, 1):
            scan = "caught" if row["scan"] != "-" else "missed"
            results = {}
            simulated = str(value) in row["values"].split()
            for bench in ("bist", "pattern"):
                folder = os.path.join(arguments.folder, run_name(bench, row["site"], value))
                if runs_in(row, value, bench, arguments.mode):
                    results[bench] = judge_run(folder, bench, site_number(row), value, row["net"])
                    times[bench].append(run_time(folder))
                elif simulated:
                    results[bench] = ("not run", NOT_RUN[bench])
                else:
                    results[bench] = ("not run", "the fault-free circuit")
            outcomes = [scan, results["bist"][0], results["pattern"][0]]
            unjudged_runs += outcomes.count("not judged")
            reason = "-"
            if "caught" in outcomes:
                result = "caught"
            elif "not judged" in outcomes:
                result = "not judged"
            else:
                reason = unchanged_reason(row, value)
                result = "no change" if reason else "escape"
                reason = reason or catcher(row, value)
            counts[row["pin"]][result] += 1
            counts[row["pin"]]["faults"] += 1
            for test, outcome in zip(("scan", "bist", "pattern"), outcomes):
                counts[row["pin"]][test] += outcome == "caught"
            table.append({"pin": row["pin"], "port": row["port"], "position": row["position"],
                          "net": plain(row["net"]).rstrip(), "driver": row["driver"], "macro pins": row["pins"],
                          "held at": str(value), "scan": "caught, " + row["scan"] if scan == "caught" else "-",
                          "memory BIST": results["bist"][0], "BIST detail": results["bist"][1],
                          "functional pattern": results["pattern"][0], "pattern detail": results["pattern"][1],
                          "result": result, "reason or what would catch it": reason,
                          "runs": " ".join(run_name(bench, row["site"], value) for bench in ("bist", "pattern")
                                           if runs_in(row, value, bench, arguments.mode)) or "-"})

    header = read_text(arguments.sites).splitlines()[0].lstrip("# ")
    with open(arguments.csv, "w", newline="") as file:
        file.write(f"# Written by eco/coverage/macro_pins.py table from the runs in {arguments.folder} and the rows "
                   f"of {arguments.sites} ({header}). {arguments.describe + ' ' if arguments.describe else ''}"
                   f"{MODES[arguments.mode]}\n")
        writer = csv.DictWriter(file, fieldnames=TABLE_COLUMNS)
        writer.writeheader()
        writer.writerows(table)

    pins = [pin for port in ("functional", "BIST") for pin in CONTROLS[port] + BUSES[port] if pin in counts]
    total = defaultdict(int)
    for pin in pins:
        for key, count in counts[pin].items():
            total[key] += count
    escapes = [line for line in table if line["result"] == "escape"]
    unjudged = unjudged_runs

    def cell(text):
        return str(text).replace("\\", "\\\\").replace("|", "/").replace("*", "\\*") or "-"

    text = ["==========================================", "Test coverage at the macro pins of cbe_top", "==========================================", "",
            f"Written by eco/coverage/macro_pins.py table from the runs in ``{arguments.folder}``. The rows are "
            f"those of ``{arguments.sites}``, whose first line reads \"{header}\". "
            f"{arguments.describe + ' ' if arguments.describe else ''}{MODES[arguments.mode]} Do not edit this file, run ``make coverage`` again.", "",
            "Summary", "=======", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - Pin", "     - Faults", "     - Scan", "     - Memory BIST", "     - Functional pattern",
            "     - Caught", "     - No change", "     - Escapes", "     - Not judged"]
    for pin in pins + ["in all"]:
        figures = counts[pin] if pin != "in all" else total
        text += [f"   * - {pin if pin == 'in all' else '``' + pin + '``'}"] + \
                [f"     - {figures[key]}" for key in ("faults", "scan", "bist", "pattern", "caught", "no change",
                                                        "escape", "not judged")]
    times_text = "; ".join(f"{name} {time_figures(times[bench])}" for bench, name in
                           (("bist", "memory BIST"), ("pattern", "functional pattern")))
    text += ["", f"Run times: {times_text}.", "", "Escapes", "=======", ""]
    if escapes:
        text += [".. list-table::", "   :header-rows: 1", "", "   * - Pin", "     - Net", "     - Macro pins",
                 "     - Held at", "     - What would catch it"]
        for line in escapes:
            text += [f"   * - ``{line['pin']}``", f"     - {cell(line['net'])}", f"     - {cell(line['macro pins'])}",
                     f"     - {line['held at']}", f"     - {cell(line['reason or what would catch it'])}"]
    else:
        text.append("None.")
    text += ["", "Every fault", "===========", "",
             ".. list-table::", "   :header-rows: 1", ""]
    shown = ["pin", "position", "net", "macro pins", "held at", "scan", "memory BIST", "BIST detail",
             "functional pattern", "pattern detail", "result", "reason or what would catch it"]
    text += ["   * - " + shown[0].capitalize()] + [f"     - {name.capitalize()}" for name in shown[1:]]
    for line in table:
        text += [f"   * - {cell(line[shown[0]])}"] + [f"     - {cell(line[name])}" for name in shown[1:]]
    verdict = "FAIL" if unjudged else "DONE"
    text += ["", f"COVERAGE {verdict}: {total['faults']} faults, {total['caught']} caught, {total['no change']} "
                 f"without a change, {total['escape']} escapes, {total['not judged']} not judged, "
                 f"{unjudged} runs not judged"]
    with open(arguments.output, "w") as file:
        file.write("\n".join(text) + "\n")
    for line in table:
        if "not judged" in (line["memory BIST"], line["functional pattern"]):
            print(f"not judged: {line['runs']} ({line['net']} at {line['held at']}): {line['BIST detail']}; "
                  f"{line['pattern detail']}")
    print(text[-1])
    return 1 if unjudged else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)

    for name, run in (("sites", command_sites), ("strobe", command_strobe), ("controls", command_controls),
                      ("include", command_include)):
        command = commands.add_parser(name)
        command.add_argument("netlist")
        command.add_argument("--library", action="append", default=[], required=True)
        command.set_defaults(run=run)
        if name == "include":
            command.add_argument("--sites", required=True)
            command.add_argument("--bench", choices=["bist", "pattern"], required=True)
        if name == "sites":
            command.add_argument("--seed", type=int, required=True)
            command.add_argument("--sample", type=int, required=True)
        command.add_argument("--output", required=True)

    find = commands.add_parser("find")
    find.add_argument("sites")
    find.add_argument("--pin", required=True)
    find.add_argument("--macro", required=True)
    find.set_defaults(run=command_find)

    uncount = commands.add_parser("uncount")
    uncount.add_argument("netlist")
    uncount.add_argument("--library", action="append", default=[], required=True)
    uncount.add_argument("--count", type=int, default=2560, help="the March's reads, five for each of 512 words")
    uncount.add_argument("--output", required=True)
    uncount.set_defaults(run=command_uncount)

    runs = commands.add_parser("runs")
    runs.add_argument("sites")
    runs.add_argument("--bench", action="append", choices=["bist", "pattern"], required=True)
    runs.add_argument("--only", default="", help="a pattern that the pin of a site must match")
    runs.add_argument("--mode", choices=["full", "own"], default="full")
    runs.add_argument("--output", required=True)
    runs.set_defaults(run=command_runs)

    for name, run in (("strobe-table", command_strobe_table), ("high-table", command_high_table),
                      ("table", command_table)):
        command = commands.add_parser(name)
        command.add_argument("sites")
        command.add_argument("folder")
        command.add_argument("--output", required=True)
        if name == "table":
            command.add_argument("--csv", required=True)
            command.add_argument("--describe", default="")
            command.add_argument("--mode", choices=["full", "own"], default="full")
        command.set_defaults(run=run)

    arguments = parser.parse_args()
    try:
        sys.exit(arguments.run(arguments) or 0)
    except NetlistError as problem:
        print(f"macro_pins.py {sys.argv[1]}: {problem}")
        sys.exit(2)


if __name__ == "__main__":
    main()
