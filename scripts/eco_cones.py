#!/usr/bin/env python3
"""Fan-in cones of an ECO's registers, from the resynthesized netlist.

Writes a Tcl file that flow/cpr_top/eco.tcl sources: the registers to add or
rewire, the gates of their cones with new names, and for every cone input
the register, macro or port of the routed database that drives it.
"""

import argparse
import fnmatch
import re
import sys

# Pins that drive a net, on the kit's cells and on the macros
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram", "fakeregfile", "cpr_part")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if module is None:
        sys.exit(f"FAIL no module in {path}")
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M):
        for name in body.replace("[", " [").split(","):
            words = name.split()
            ports[words[-1]] = direction
    instances = {}
    pattern = re.compile(r"^  (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body.strip(), re.S):
            if not net.startswith("{"):
                pins[pin] = net
                continue
            # A bus pin takes a concatenation, most significant bit first
            bits = TOKEN.findall(net)
            for position, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"FAIL no instances read from {path}")
    return module.group(1), ports, instances


def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def net_key(net):
    # Bus bits and escaped names as the netlist writes them
    return net.strip().lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="file of register name patterns")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top, ports, instances = read_netlist(args.netlist)
    directions = read_pin_directions(args.lef)

    def is_output(cell, pin):
        direction = directions.get((cell, pin))
        if direction is None:
            sys.exit(f"FAIL no direction for {cell}/{pin} in the LEF files")
        return direction == "OUTPUT"

    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            key = net_key(net)
            if not key:
                continue
            if is_output(cell, pin):
                if key in drivers:
                    sys.exit(f"FAIL net {key} has two drivers")
                drivers[key] = (name, pin)
            else:
                loads.setdefault(key, []).append((name, pin))

    patterns = []
    for line in open(args.registers):
        line = line.split("#")[0].strip()
        if line:
            words = line.split()
            patterns.append((words[0], words[1]))
    registers = []
    for pattern, kind in patterns:
        found = sorted(name for name in instances if fnmatch.fnmatchcase(name, pattern))
        if not found:
            sys.exit(f"FAIL no register matches {pattern}")
        for name in found:
            if not instances[name][0].startswith(SEQUENTIAL):
                sys.exit(f"FAIL {name} is not a register")
            registers.append((name, kind))
    new_registers = {name for name, kind in registers if kind == "new"}

    # Walk back from each register's D pin to registers, macros and ports
    gates = {}
    boundary = {}
    for name, kind in registers:
        pending = [net_key(instances[name][1]["D"])]
        while pending:
            net = pending.pop()
            if net in gates or net in boundary:
                continue
            if net not in drivers:
                if ports.get(net.split("[")[0]) != "input":
                    sys.exit(f"FAIL cone net {net} has no driver and is no input port")
                boundary[net] = ("port", net, "")
                continue
            driver, pin = drivers[net]
            cell = instances[driver][0]
            if cell.startswith(SEQUENTIAL):
                kind_of = "new" if driver in new_registers else "instance"
                boundary[net] = (kind_of, driver, pin)
                continue
            if cell.startswith(("TIEHI", "TIELO")):
                boundary[net] = ("tie", cell, pin)
                continue
            gates[net] = driver
            for input_pin, input_net in instances[driver][1].items():
                if not is_output(cell, input_pin):
                    pending.append(net_key(input_net))

    # The new registers' outputs may feed only the copied cones
    cone_gates = set(gates.values())
    for name in new_registers:
        for pin, net in instances[name][1].items():
            if not is_output(instances[name][0], pin):
                continue
            for load, _ in loads.get(net_key(net), []):
                if load not in cone_gates and load not in dict(registers):
                    sys.exit(f"FAIL new register {name} drives {load}, outside the copied cones")

    # New names: cells keep their module path, nets are numbered
    net_names = {}

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names) + 1}"
        return net_names[net]

    def new_cell_name(name):
        path, _, leaf = name.rpartition(".")
        leaf = re.sub(r"\W", "", leaf)
        return f"{path}.eco{leaf}" if path else f"eco{leaf}"

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.netlist} and {args.registers}\n")
        out.write(f"# {len(registers)} registers, {len(cone_gates)} gates, {len(boundary)} cone inputs\n\n")
        out.write("set eco_registers {\n")
        for name, kind in registers:
            cell, pins = instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                key = net_key(net)
                if pin == "D":
                    connections.append(f"{pin} {new_net(key)}")
                elif kind == "new" and is_output(cell, pin):
                    connections.append(f"{pin} {new_net(key)}")
            out.write(f"  {{{{{name}}} {cell} {kind} {{{' '.join(connections)}}}}}\n")
        out.write("}\n\n")

        out.write("set eco_cells {\n")
        for driver in sorted(cone_gates):
            cell, pins = instances[driver]
            connections = " ".join(f"{pin} {new_net(net_key(net))}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{new_cell_name(driver)}}} {cell} {{{connections}}}}}\n")
        out.write("}\n\n")

        # Cone inputs: the net, and the routed database's instance pin or port
        # that drives it. The new registers' outputs are nets of the patch.
        out.write("set eco_inputs {\n")
        for net, (kind, source, pin) in sorted(boundary.items()):
            if kind == "new":
                continue
            out.write(f"  {{{new_net(net)} {kind} {{{source}}} {pin}}}\n")
        out.write("}\n")

    print(f"{len(registers)} registers, {len(cone_gates)} gates, {len(boundary)} cone inputs, "
          f"{len(net_names)} nets -> {args.output}")


if __name__ == "__main__":
    main()
