#!/usr/bin/env python3
"""Finds the nets of a routed netlist that carry given logic terms, for a
metal-only change. Every net is evaluated on random register states with the
cells' Liberty functions, and a net whose values equal a term's (or its
complement's) on every vector is listed for it."""

import argparse
import glob
import gzip
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
STATE_CELLS = re.compile(r"SDF|DFF|DHL|DLL|ICG|fakeram|fakeregfile")


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\(([^()]+)\)'", r"(~(\1))", text)
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"pins['\1']", text).strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]\.\$]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or globs")
    parser.add_argument("--terms", required=True,
                        help="file of 'name = expression' lines; reg('NAME') is a register's value and an "
                         "earlier name its term; 'within name = expression' lists the nets true only where "
                         "the term is; 'bias NAME = 0|1' makes a register take that value in half the vectors")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    paths = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not paths:
        print("FAIL eco terms: no Liberty file")
        return 1
    functions = read_liberty_functions(paths)
    cells = read_netlist(args.netlist)
    if not cells:
        print(f"FAIL eco terms: no cells in {args.netlist}")
        return 1

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    width = args.vectors
    mask = (1 << width) - 1
    rng = random.Random(args.seed)
    values = {"1'b0": 0, "1'b1": mask}

    # Registers' and macros' outputs, ports and ties start the evaluation
    register_output = {}
    for name, (master, pins) in cells.items():
        if STATE_CELLS.search(master) or master not in functions:
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    values.setdefault(net, rng.getrandbits(width))
                    register_output[name] = (pin, net)
        elif master.startswith("TIEHI"):
            values[pins["H"]] = mask
        elif master.startswith("TIELO"):
            values[pins["L"]] = 0

    def register_net(prefix):
        hits = [name for name in register_output if name == prefix or name.startswith(prefix + "$")]
        if len(hits) != 1:
            raise SystemExit(f"FAIL eco terms: register {prefix} matches {len(hits)} cells")
        return register_output[hits[0]]

    def reg(prefix):
        pin, net = register_net(prefix)
        return (~values[net] & mask) if pin == "QN" else values[net]

    # Biased registers: each group of a name (before its first '[') shares
    # one random half of the vectors in which it holds the given values
    terms = []
    selects = {}
    with open(args.terms) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            if line.startswith("bias "):
                prefix, bit = (part.strip() for part in line[5:].split("="))
                pin, net = register_net(prefix)
                select = selects.setdefault(prefix.split("[")[0], rng.getrandbits(width))
                want = mask if (bit == "1") != (pin == "QN") else 0
                values[net] = (values[net] & ~select & mask) | (want & select)
            elif "=" in line:
                name, expression = (part.strip() for part in line.split("=", 1))
                within = name.startswith("within ")
                terms.append((name.split()[-1], expression, within))
            else:
                raise SystemExit(f"FAIL eco terms: {args.terms}:{number} is not 'name = expression'")

    compiled = {}
    for net in drivers:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = rng.getrandbits(width)
                stack.pop()
                continue
            name, pin = drivers[current]
            master, pins = cells[name]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                if len(stack) > 20000:
                    raise SystemExit(f"FAIL eco terms: combinational loop through {current}")
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(python_expression(functions[master][pin]), key[0], "eval")
            values[current] = eval(compiled[key], {}, {"pins": {p: values[n] for p, n in inputs.items()}}) & mask
            stack.pop()

    by_value = {}
    for net in drivers:
        by_value.setdefault(values[net], []).append(("+", net))
        by_value.setdefault(~values[net] & mask, []).append(("-", net))

    status = 0
    names = {"reg": reg, "mask": mask}
    for name, expression, within in terms:
        target = eval(expression, names) & mask
        names[name] = target
        ones = bin(target).count("1")
        if ones < width // 64 or width - ones < width // 64:
            print(f"FAIL {name}: true in {ones} of {width} vectors, too few to tell nets apart; add a bias")
            status = 1
            continue
        if within:
            hits = []
            for net in drivers:
                for sign, value in (("+", values[net]), ("-", ~values[net] & mask)):
                    if value and not value & ~target & mask:
                        hits.append((bin(value).count("1"), sign, net))
            hits.sort(reverse=True)
            listed = ", ".join(f"{sign}{net} ({cells[drivers[net][0]][0]}, {count} true)" for count, sign, net in hits[:8])
            print(f"within {name}: {len(hits)} nets {listed if hits else 'none'} ({ones} of {width} vectors true)")
            continue
        hits = by_value.get(target, [])
        listed = ", ".join(f"{sign}{net} ({cells[drivers[net][0]][0]})" for sign, net in hits[:12])
        print(f"{name}: {len(hits)} nets {listed if hits else 'none'} ({ones} of {width} vectors true)")
    return status


if __name__ == "__main__":
    sys.exit(main())
