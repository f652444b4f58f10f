"""Fan-in cones of the changed registers, from the synthesised netlist of the patched RTL.

Writes a Tcl file for eco/bist/patch.tcl. A cone runs back from a register's D pin through the
combinational cells that synthesis named after their nets, and stops at registers, macros, the partition,
cells that the RTL instantiates by name, and ports. Those boundary nets are found again in the routed
database by their driver's name and pin, since gate and net names differ between two syntheses while
register and instance names of the RTL do not.
"""

import argparse
import re
import sys

RENAMED = {}
SEQUENTIAL = re.compile(r"sg13g2_(s?df\w*|dl[hl]\w*|slgcp\w*|lgcp\w*)")
MACRO = re.compile(r"RM_IHPSG13_\w+|cbe_core")
INPUT_PINS = {"A", "B", "C", "D", "A1", "A2", "A3", "B1", "B2", "C1", "D_N", "A_N", "B_N", "C_N", "S", "A0",
              "S0", "S1", "A4", "TE_B"}


def strip(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def net_key(text):
    # "\u_mbist.state [1]" and "\u_mbist.state[1]" are one net bit
    text = text.strip()
    match = re.fullmatch(r"(\\\S+|\w+)\s*(\[\d+\])?", text)
    if match is None:
        return None
    return strip(match.group(1)) + (match.group(2) or "")


def parse(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    cells = {}
    drivers = {}
    ports = set()
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\\\S+|\w+)\s*;", text, re.M):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add((direction, f"{strip(name)}[{bit}]"))
        else:
            ports.add((direction, strip(name)))
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.group(1), strip(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            pins[pin] = net.strip()
        cells[name] = (master, pins)
        for pin, net in pins.items():
            key = net_key(net)
            if key is not None and pin not in INPUT_PINS and not pin.startswith(("CLK", "RESET", "SC", "GATE")):
                if pin in {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"} or MACRO.fullmatch(master):
                    drivers.setdefault(key, (name, pin))
    for direction, name in ports:
        if direction == "input":
            drivers.setdefault(name, ("", name))
    # Continuous assignments join an output port to a net
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;]+);", body, re.M):
        left_key, right_key = net_key(left), net_key(right)
        if left_key and right_key and right_key in drivers:
            drivers.setdefault(left_key, drivers[right_key])
    return cells, drivers


def boundary(cells, name):
    master = cells[name][0]
    return bool(SEQUENTIAL.fullmatch(master) or MACRO.fullmatch(master) or "_sg13g2_" not in name)


# Registers that synthesis names after the gates around them, for want of an RTL name, get another name in
# each synthesis. Such a register is found in the reference netlist, from which the database was built, as
# the one register whose fan-in reaches the same registers and ports. Sign-off's equivalence check then
# proves each pairing.
def fanin(cells, drivers, net, depth=6):
    key = net_key(net)
    if key is None or key not in drivers:
        return set()
    instance, pin = drivers[key]
    if instance == "":
        return {("port", key)}
    if boundary(cells, instance):
        return {instance}
    if depth == 0:
        return set()
    found = set()
    for input_pin, input_net in cells[instance][1].items():
        if input_pin in INPUT_PINS:
            found |= fanin(cells, drivers, input_net, depth - 1)
    return found


def signature(cells, drivers, name):
    return frozenset("itself" if other == name else other for other in fanin(cells, drivers, cells[name][1]["D"]))


def rename_unstable(cells, drivers, reference_path):
    reference_cells, reference_drivers = parse(reference_path)
    names = {}
    for name, (master, pins) in cells.items():
        if not SEQUENTIAL.fullmatch(master) or "D" not in pins or name in reference_cells or "_sg13g2_" not in name:
            continue
        wanted = signature(cells, drivers, name)
        matches = [other for other, (other_master, other_pins) in reference_cells.items()
                   if SEQUENTIAL.fullmatch(other_master) and "D" in other_pins and other not in cells
                   and signature(reference_cells, reference_drivers, other) == wanted]
        if len(matches) == 1:
            names[name] = matches[0]
    return names


def reference(net, cells, drivers, cone, order):
    constant = re.fullmatch(r"1'b([01])", net.strip())
    if constant:
        return f"constant {constant.group(1)}"
    key = net_key(net)
    if key is None or key not in drivers:
        sys.exit(f"no driver for net {net!r}")
    instance, pin = drivers[key]
    if instance == "":
        return f"port {{{key}}}"
    if boundary(cells, instance):
        return f"pin {{{RENAMED.get(instance, instance)}}} {pin}"
    if instance not in cone:
        cone.add(instance)
        master, pins = cells[instance]
        for input_pin, input_net in pins.items():
            if input_pin in INPUT_PINS:
                reference(input_net, cells, drivers, cone, order)
        order.append(instance)
    return f"cone {{{instance}}} {pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("registers")
    parser.add_argument("output")
    parser.add_argument("--reference", help="the netlist that the database was built from")
    arguments = parser.parse_args()

    cells, drivers = parse(arguments.netlist)
    lines = [f"# Written by eco/bist/cones.py from {arguments.netlist}"]
    if arguments.reference:
        RENAMED.update(rename_unstable(cells, drivers, arguments.reference))
        for name, other in sorted(RENAMED.items()):
            lines.append(f"# {name} is {other} of {arguments.reference}")
    registers = [line.split()[0] for line in open(arguments.registers)
                 if line.strip() and not line.startswith("#")]

    cone = set()
    order = []
    register_lines = []
    for register in registers:
        if register not in cells:
            sys.exit(f"no register {register} in {arguments.netlist}")
        master, pins = cells[register]
        if not SEQUENTIAL.fullmatch(master):
            sys.exit(f"{register} is a {master}, not a register")
        register_lines.append(f"bist_register {{{register}}} {master} "
                              f"{{{reference(pins['D'], cells, drivers, cone, order)}}}")

    for instance in order:
        master, pins = cells[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in INPUT_PINS:
                connections.append(f"{pin} {{{reference(net, cells, drivers, cone, order)}}}")
        lines.append(f"bist_cone_cell {{{instance}}} {master} {{{' '.join(connections)}}}")
    lines += register_lines
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{len(registers)} registers, {len(order)} cone cells, {len(RENAMED)} registers paired by their fan-in")


if __name__ == "__main__":
    main()
