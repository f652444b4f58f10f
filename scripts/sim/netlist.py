#!/usr/bin/env python3
"""Netlist tools for the gate-level simulations: checks, scan flop count, probes and broken copies."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
MACRO = re.compile(r"RM_IHPSG13_\w+")
REGISTER = re.compile(r"sg13g2_(sdf|df|dlh|dll)\w+")
ESCAPE = "\\"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUTS = {"A_DOUT"}
MACRO_CONTROLS = ["A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as problem:
        sys.exit(f"cannot read {path}: {problem.strerror}")


def instances(text):
    return [(match.group(1), match.group(2)) for match in INSTANCE.finditer(text)]


# A hierarchical reference to a pin. An escaped name ends at white space.
def reference(scope, name, pin):
    return f"{scope}.{name}{' ' if name.startswith(ESCAPE) else ''}.{pin}"


def count_scan_flops(arguments):
    total = 0
    for path in arguments.netlists:
        total += sum(1 for cell, _ in instances(read(path)) if SCAN_FLOP.fullmatch(cell))
    print(total)


# A port that is assigned from a net and also driven by a cell pin has two drivers. write_verilog gives
# this when an internal net keeps the name of a port that was buffered.
def check_drivers(arguments):
    shorted = []
    for path in arguments.netlists:
        text = read(path)
        driven = set()
        for pin, net in re.findall(r"\.(\w+)\(([^(),{}]*)\)", text):
            if pin in OUTPUT_PINS:
                driven.add(net.strip())
        for port in re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=", text, re.MULTILINE):
            if port.strip() in driven:
                shorted.append(f"{path}: {port.strip()}")
    if shorted:
        print(f"{len(shorted)} ports with two drivers, first {shorted[0]}")
        sys.exit(1)


# Concatenations of every macro's control pins and of its functional enables, and the pins' names, for the
# benches to include
def write_probes(arguments):
    macros = sorted(name for cell, name in instances(read(arguments.netlist)) if MACRO.fullmatch(cell))
    if not macros:
        sys.exit(f"no SRAM macro in {arguments.netlist}")
    pins = [reference("dut", name, pin) for name in macros for pin in MACRO_CONTROLS]
    names = [f"{name.lstrip(ESCAPE)}/{pin}" for name in macros for pin in MACRO_CONTROLS]
    enables = [pin for pin in pins if pin.endswith(("A_MEN", "A_WEN", "A_REN"))]
    with open(arguments.output, "w") as file:
        file.write(f"localparam int MACRO_ENABLES = {len(enables)};\n")
        file.write("wire [MACRO_ENABLES-1:0] macro_enables = {\n  " + ",\n  ".join(enables) + "\n};\n")
        file.write(f"localparam int MACRO_PINS = {len(pins)};\n")
        file.write("wire [MACRO_PINS-1:0] macro_pins = {\n  " + ",\n  ".join(pins) + "\n};\n")
        file.write("string macro_pin_names [MACRO_PINS] = '{\n  "
                   + ",\n  ".join(f'"{name}"' for name in reversed(names)) + "\n};\n")


# Every input pin of every macro, for the power bench to judge while the partition is off. Each pin is widened
# to 64 bits in the array, which keeps its unknown bits.
def write_inputs(arguments):
    text = read(arguments.netlist)
    entries = []
    for cell, name in sorted(instances(text), key=lambda instance: instance[1]):
        if not MACRO.fullmatch(cell):
            continue
        start, end = instance_span(text, name)
        for pin in re.findall(r"\.(A_\w+)\(", text[start:end]):
            if pin not in MACRO_OUTPUTS:
                entries.append((name, pin))
    if not entries:
        sys.exit(f"no SRAM macro in {arguments.netlist}")
    with open(arguments.output, "w") as file:
        file.write(f"localparam int MACRO_INPUTS = {len(entries)};\n")
        file.write("wire [63:0] macro_inputs [MACRO_INPUTS];\n")
        for number, (name, pin) in enumerate(entries):
            file.write(f"assign macro_inputs[{number}] = {reference('dut', name, pin)};\n")
        file.write("string macro_input_names [MACRO_INPUTS] = '{\n  "
                   + ",\n  ".join(f'"{name.lstrip(ESCAPE)}/{pin}"' for name, pin in entries) + "\n};\n")
        file.write("string macro_input_pins [MACRO_INPUTS] = '{\n  "
                   + ",\n  ".join(f'"{pin}"' for _, pin in entries) + "\n};\n")


# Tasks that force every net driven inside the partition unknown and release them again: every wire and every
# output port. Its input ports are left out, since Icarus joins them with the top's nets that drive them.
def write_nets(arguments):
    text = read(arguments.netlist)
    names = re.findall(r"^\s*wire\s+(\\\S+|\w+)\s*;", text, re.MULTILINE)
    names += re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.MULTILINE)
    if not names:
        sys.exit(f"no net in {arguments.netlist}")
    nets = [f"dut.u_core.{name}{' ' if name.startswith(ESCAPE) else ''}" for name in names]
    with open(arguments.output, "w") as file:
        file.write(f"localparam int PARTITION_NETS = {len(nets)};\n\n")
        file.write("task automatic force_partition_nets();\n")
        file.writelines(f"  force {net} = 'x;\n" for net in nets)
        file.write("endtask\n\ntask automatic release_partition_nets();\n")
        file.writelines(f"  release {net};\n" for net in nets)
        file.write("endtask\n")


# Tasks that force every register output of the partition unknown and release them again, to lose its
# state while it is off. Registers that are clocked while forced take in unknown data and keep it.
def write_state(arguments):
    registers = [name for cell, name in instances(read(arguments.netlist)) if REGISTER.fullmatch(cell)]
    outputs = [reference("dut.u_core", name, "Q") for name in registers]
    with open(arguments.output, "w") as file:
        file.write("task automatic force_partition_state();\n")
        file.writelines(f"  force {output} = 1'bx;\n" for output in outputs)
        file.write("endtask\n\ntask automatic release_partition_state();\n")
        file.writelines(f"  release {output};\n" for output in outputs)
        file.write("endtask\n")


# Each macro's BIST controls and functional select, one bit a macro in the order of the names, for the BIST
# bench. plant_fault holds one net at 0, either one bit of a macro's A_DOUT or a net of the top named as such.
def write_bist(arguments):
    text = read(arguments.netlist)
    macros = sorted(name for cell, name in instances(text) if MACRO.fullmatch(cell))
    if not macros:
        sys.exit(f"no SRAM macro in {arguments.netlist}")

    def pins(pin):
        return "{\n  " + ",\n  ".join(reference("dut", name, pin) for name in reversed(macros)) + "\n}"

    net = ""
    description = ""
    if arguments.instance:
        if arguments.instance not in macros:
            sys.exit(f"no SRAM macro {arguments.instance}")
        start, end = connection(text, instance_span(text, arguments.instance), "A_DOUT")
        bits = [bit.strip() for bit in text[start:end].strip().strip("{}").split(",")]
        if not 0 <= arguments.bit < len(bits):
            sys.exit(f"{arguments.instance} has no A_DOUT bit {arguments.bit}")
        net = bits[len(bits) - 1 - arguments.bit]
        description = f"{arguments.instance.lstrip(ESCAPE)} A_DOUT[{arguments.bit}]"
    elif arguments.net:
        if not re.search(r"[(,{\s]" + re.escape(arguments.net) + r"\s*[),}]", text):
            sys.exit(f"no net {arguments.net}")
        net = arguments.net
        description = f"net {net}"

    fault = ""
    if net:
        print(f"{description} held at 0" + (f", net {net}" if arguments.instance else ""))
        fault = f"  force dut.{net}{' ' if net.startswith(ESCAPE) and ' ' not in net else ''} = 1'b0;\n"

    with open(arguments.output, "w") as file:
        file.write(f"localparam int BIST_MACROS = {len(macros)};\n")
        file.write("string macro_names [BIST_MACROS] = '{\n  "
                   + ",\n  ".join(f'"{name.lstrip(ESCAPE)}"' for name in macros) + "\n};\n")
        file.write(f"wire [BIST_MACROS-1:0] macro_bist_enable = {pins('A_BIST_EN')};\n")
        file.write(f"wire [BIST_MACROS-1:0] macro_bist_select = {pins('A_BIST_MEN')};\n")
        file.write(f"wire [BIST_MACROS-1:0] macro_bist_write = {pins('A_BIST_WEN')};\n")
        file.write(f"wire [BIST_MACROS-1:0] macro_bist_read = {pins('A_BIST_REN')};\n")
        file.write(f"wire [BIST_MACROS-1:0] macro_select = {pins('A_MEN')};\n")
        file.write(f'string fault_macro = "{arguments.instance.lstrip(ESCAPE)}";\n')
        file.write(f'string fault_description = "{description}";\n')
        file.write(f"task automatic plant_fault();\n{fault}endtask\n")


# The text of one instance, from its cell name to the closing semicolon
def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
    if match is None:
        sys.exit(f"no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def connection(text, span, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[0]:span[1]])
    if found is None:
        sys.exit(f"pin {pin} not found at {text[span[0]:span[1]].split()[1]}")
    return span[0] + found.start(1), span[0] + found.end(1)


def reconnect(text, name, pin, net):
    start, end = connection(text, instance_span(text, name), pin)
    print(f"{name} {pin}: {text[start:end].strip()} -> {net}")
    return text[:start] + net + text[end:]


def write_broken(arguments):
    text = read(arguments.netlist)

    # Scan: the first two scan flops in the file exchange their scan inputs
    if arguments.fault == "scan":
        flops = [name for cell, name in instances(text) if SCAN_FLOP.fullmatch(cell)]
        first = connection(text, instance_span(text, flops[0]), "SCD")
        second = connection(text, instance_span(text, flops[1]), "SCD")
        first_net = text[first[0]:first[1]]
        second_net = text[second[0]:second[1]]
        text = reconnect(text, flops[1], "SCD", first_net)
        text = reconnect(text, flops[0], "SCD", second_net)

    # Reset: one register's reset pin tied inactive
    elif arguments.fault == "reset":
        text = reconnect(text, arguments.instance, "RESET_B", "1'b1")

    # Clamp: one clamp gate's isolation input tied high, so that the clamp never closes
    elif arguments.fault == "clamp":
        text = reconnect(text, arguments.instance, "B", "1'b1")

    # Write: while isolated, one macro is enabled for writing with its address and data clamped to 0, so the
    # word of cell 0 or 1 is overwritten while the partition is off
    elif arguments.fault == "write":
        text = let_write_through(text, arguments.instance)

    with open(arguments.output, "w") as file:
        file.write(text)


# Cells that let one macro write while isolated. The isolation net is the one on the clamp that drives its A_MEN.
def let_write_through(text, macro):
    start, end = instance_span(text, macro)
    enable = text[slice(*connection(text, (start, end), "A_MEN"))].strip()
    driver = re.search(r"^\s*\w+\s+(\\\S+|\w+)\s*\([^;]*\.X\(" + re.escape(enable) + r"\s*\)", text, re.MULTILINE)
    if driver is None:
        sys.exit(f"no clamp drives {enable}")
    isolate_n = text[slice(*connection(text, instance_span(text, driver.group(1)), "B"))].strip()

    cells = [f" sg13g2_inv_1 fault_isolate (.A({isolate_n}), .Y(fault_isolated));"]
    wires = ["fault_isolated"]
    for pin in ("A_MEN", "A_WEN"):
        net = text[slice(*connection(text, instance_span(text, macro), pin))].strip()
        name = f"fault_{pin.lower()}"
        cells.append(f" sg13g2_or2_1 {name}_gate (.A({net}), .B(fault_isolated), .X({name}));")
        wires.append(name)
        text = reconnect(text, macro, pin, name)
    for pin in ("A_ADDR", "A_DIN"):
        bits = text[slice(*connection(text, instance_span(text, macro), pin))]
        nets = [net.strip() for net in bits.strip().strip("{}").split(",")]
        clamped = []
        for number, net in enumerate(nets):
            name = f"fault_{pin.lower()}_{number}"
            cells.append(f" sg13g2_and2_1 {name}_gate (.A({net}), .B({isolate_n}), .X({name}));")
            wires.append(name)
            clamped.append(name)
        text = reconnect(text, macro, pin, "{" + ", ".join(clamped) + "}")
    print(f"{macro}: enabled while isolated through {isolate_n}, {len(cells)} cells added")

    # The new nets are declared with the others, ahead of their first use
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(cells) + "\n" + text[end:]
    first_wire = re.search(r"^\s*wire\s", text, re.MULTILINE).start()
    return text[:first_wire] + "".join(f" wire {wire};\n" for wire in wires) + text[first_wire:]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)

    check = commands.add_parser("check")
    check.add_argument("netlists", nargs="+")
    check.set_defaults(run=check_drivers)

    count = commands.add_parser("count")
    count.add_argument("netlists", nargs="+")
    count.set_defaults(run=count_scan_flops)

    probes = commands.add_parser("probes")
    probes.add_argument("netlist")
    probes.add_argument("output")
    probes.set_defaults(run=write_probes)

    state = commands.add_parser("state")
    state.add_argument("netlist")
    state.add_argument("output")
    state.set_defaults(run=write_state)

    bist = commands.add_parser("bist")
    bist.add_argument("netlist")
    bist.add_argument("output")
    bist.add_argument("--instance", default="")
    bist.add_argument("--bit", type=int, default=0)
    bist.add_argument("--net", default="")
    bist.set_defaults(run=write_bist)

    inputs = commands.add_parser("inputs")
    inputs.add_argument("netlist")
    inputs.add_argument("output")
    inputs.set_defaults(run=write_inputs)

    nets = commands.add_parser("nets")
    nets.add_argument("netlist")
    nets.add_argument("output")
    nets.set_defaults(run=write_nets)

    broken = commands.add_parser("break")
    broken.add_argument("fault", choices=["scan", "reset", "clamp", "write"])
    broken.add_argument("netlist")
    broken.add_argument("output")
    broken.add_argument("--instance", default="")
    broken.set_defaults(run=write_broken)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
