#!/usr/bin/env python3
"""Cell models and chain figures for the scan shift bench of a netlist."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", re.M)
CHAIN = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+inverted\s+([01])\s*$")
KIT_SUFFIX = "_ASAP7_75t_R"
FLAVORS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
KEYWORDS = ("module", "input", "output", "wire", "inout", "assign")

# Clock to QN of the scan flops, in ns
CLOCK_TO_Q = "0.02"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path, top):
        if not path.is_file():
            fail(f"no netlist {path}")
        text = path.read_text()
        if not re.search(rf"^\s*module\s+{top}\b", text, re.M):
            fail(f"{path} holds no module {top}")
        self.path = path
        self.top = top
        self.cell_of = {}
        for line in text.splitlines():
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                self.cell_of[match.group(2).lstrip("\\")] = match.group(1)

        width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
        if not width:
            fail(f"{path} has no scan_in bus")
        self.chains = int(width.group(1)) + 1

    def cells(self):
        return set(self.cell_of.values())

    def scan_flops(self):
        return {name for name, cell in self.cell_of.items() if cell.startswith("SDF")}

    def instances_of(self, module):
        return sorted(name for name, cell in self.cell_of.items() if cell == module)


def read_listing(path, netlist):
    """Chains of a stitching listing, each as (length, inverted, edges)."""
    if not path.is_file():
        fail(f"no chain listing {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN.match(line)
        if match:
            chain = int(match.group(1))
            if chain in chains:
                fail(f"{path}:{number}: chain {chain} listed twice")
            current = {"length": int(match.group(2)), "inverted": int(match.group(3)), "flops": []}
            chains[chain] = current
        elif current is not None and line.startswith(" "):
            current["flops"].append(line.strip().replace("\\", ""))
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        fail(f"{path} lists no chains")

    # Every scan flop of the netlist in exactly one chain, in listed order
    listed = []
    figures = {}
    for chain, entry in sorted(chains.items()):
        if len(entry["flops"]) != entry["length"]:
            fail(f"{path}: chain {chain} gives length {entry['length']} and lists {len(entry['flops'])} flops")
        edges = []
        for flop in entry["flops"]:
            cell = netlist.cell_of.get(flop)
            if cell is None:
                fail(f"{path}: chain {chain} flop {flop} is not in {netlist.path}")
            if cell.startswith("SDFH"):
                edges.append("rise")
            elif cell.startswith("SDFL"):
                edges.append("fall")
            else:
                fail(f"{path}: chain {chain} flop {flop} is a {cell}, no scan flop")
        listed += entry["flops"]
        figures[chain] = (entry["length"], entry["inverted"], edges)

    repeated = len(listed) - len(set(listed))
    if repeated:
        fail(f"{path} lists {repeated} flops in more than one place")
    unlisted = sorted(netlist.scan_flops() - set(listed))
    if unlisted:
        fail(f"{len(unlisted)} scan flops of {netlist.path} are in no chain of {path} (first {unlisted[0]})")
    return figures


def shift_delay(edges):
    """Cycles from a bit on scan_in to the same bit on scan_out.

    Time counts in quarter periods from a rising edge (0), with the falling
    edge at 2. The bench drives scan_in at 1 and samples scan_out at 3, and
    each flop takes its input at the next edge of its own kind. A run of
    falling-edge flops therefore costs one cycle less than its length,
    between rising flops and at either end of the chain alike.
    """
    time = 1
    for edge in edges:
        if edge == "rise":
            time = 4 * (time // 4 + 1)
        else:
            time = 4 * ((time - 2) // 4 + 1) + 2
    return (time - 3) // 4 + 1


def split_kit_file(text):
    """Primitives and cell modules of one kit file, as lists of text."""
    primitives = re.findall(r"^primitive\b.*?^endprimitive\b", text, re.M | re.S)
    modules = re.findall(r"^module\b.*?^endmodule\b", text, re.M | re.S)
    return primitives, modules


def write_models(kit_dir, cells, output):
    primitives = {}
    models = {}
    # The empty modules stand for the tap, fill and decap cells of a placed netlist
    for path in [*sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v")), kit_dir / "empty.v"]:
        found_primitives, found_modules = split_kit_file(path.read_text())
        for body in found_primitives:
            name = re.match(r"primitive\s+(\w+)", body).group(1)
            primitives.setdefault(name, body)
        for body in found_modules:
            name = MODULE.match(body).group(1)
            if name.endswith(KIT_SUFFIX):
                models[name[: -len(KIT_SUFFIX)]] = body
    if not models:
        fail(f"no cell models in {kit_dir}")

    # The kit's models carry RVT names, and the netlist uses the LVT and SLVT
    # twins, which behave the same.
    written = set()
    parts = ["`timescale 1ns/10ps", *primitives.values()]
    for cell in sorted(cells):
        for flavor in FLAVORS:
            if not cell.endswith(flavor):
                continue
            base = cell[: -len(flavor)]
            if base not in models:
                continue
            body = models[base].replace(base + KIT_SUFFIX, cell)

            # Give the scan flops a small clock-to-QN delay. The clock tree
            # has none here, so without it the order of events within one
            # edge would decide whether a flop late in the tree takes its
            # neighbour's old bit or the new one.
            if base.startswith("SDF"):
                body, count = re.subn(r"buf\s*\(QN,", f"buf #{CLOCK_TO_Q} (QN,", body)
                if count != 1:
                    fail(f"no QN buffer in the model of {base}")
            parts.append("`celldefine\n" + body + "\n`endcelldefine")
            written.add(cell)
    output.write_text("\n\n".join(parts) + "\n")
    return written


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="cpr_part")
    parser.add_argument("--listing", required=True, type=pathlib.Path)
    parser.add_argument("--part-netlist", type=pathlib.Path)
    parser.add_argument("--part-listing", type=pathlib.Path)
    parser.add_argument("--part-top", default="cpr_part")
    parser.add_argument("--cell-models", required=True, type=pathlib.Path)
    parser.add_argument("--macro-models", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    netlists = [netlist]
    figures = {}
    scan_flops = len(netlist.scan_flops())

    # Partition chain k of instance n is chain n * (partition chains) + k
    partitions = netlist.instances_of(args.part_top)
    if partitions:
        if not (args.part_netlist and args.part_listing):
            fail(f"{args.netlist} places {args.part_top}, and no netlist or listing of it is given")
        part = Netlist(args.part_netlist, args.part_top)
        netlists.append(part)
        part_figures = read_listing(args.part_listing, part)
        if sorted(part_figures) != list(range(part.chains)):
            fail(f"{args.part_listing} lists chains {sorted(part_figures)} for {part.chains} ports")
        for instance in partitions:
            index = re.search(r"(\d+)$", instance)
            if not index:
                fail(f"partition instance {instance} carries no number")
            for chain, entry in part_figures.items():
                figures[int(index.group(1)) * part.chains + chain] = entry
        scan_flops += len(partitions) * len(part.scan_flops())

    # The level's own chains, and any partition chains that its listing repeats
    for chain, entry in read_listing(args.listing, netlist).items():
        if chain in figures and figures[chain][:2] != entry[:2]:
            fail(f"{args.listing} gives chain {chain} length {entry[0]}, the partition {figures[chain][0]}")
        figures.setdefault(chain, entry)
    if sorted(figures) != list(range(netlist.chains)):
        missing = sorted(set(range(netlist.chains)) - set(figures))
        extra = sorted(set(figures) - set(range(netlist.chains)))
        fail(f"chains without figures {missing}, figures without a port {extra}")
    total = sum(entry[0] for entry in figures.values())
    if total != scan_flops:
        fail(f"the listings hold {total} flops, the netlists {scan_flops}")

    args.out.mkdir(parents=True, exist_ok=True)
    cells = set().union(*(item.cells() for item in netlists)) - {args.part_top}
    cell_file = args.out / "cells.v"
    written = write_models(args.cell_models, cells, cell_file)

    # Every cell of the netlists needs a model
    macros = set()
    for path in args.macro_models:
        macros.update(MODULE.findall(path.read_text()))
    missing = sorted(cells - written - macros)
    if missing:
        fail("no model for " + ", ".join(missing))

    order = [figures[chain] for chain in range(netlist.chains)]
    delays = [shift_delay(edges) for _, _, edges in order]
    falling = [edges.count("fall") for _, _, edges in order]
    header = [
        f"localparam int CHAINS = {netlist.chains};",
        f"localparam int SCAN_FLOPS = {scan_flops};",
        f"localparam int LONGEST = {max(delays)};",
        f"localparam int LENGTH [CHAINS] = {sv_list(length for length, _, _ in order)};",
        f"localparam int FALLING [CHAINS] = {sv_list(falling)};",
        f"localparam int DELAY [CHAINS] = {sv_list(delays)};",
        f"localparam bit INVERTED [CHAINS] = {sv_list(inverted for _, inverted, _ in order)};",
    ]
    (args.out / "scan_chains.svh").write_text("\n".join(header) + "\n")

    used_macros = sorted(path for path in args.macro_models if set(MODULE.findall(path.read_text())) & cells)
    files = [f"+incdir+{args.out.absolute()}", f"+define+SCAN_SHIFT_{args.top.upper()}", str(cell_file.absolute())]
    files += [str(path.absolute()) for path in used_macros]
    files += [str(item.path.absolute()) for item in reversed(netlists)]
    files += [str(args.bench.absolute())]
    (args.out / "files.f").write_text("\n".join(files) + "\n")

    print(f"{len(cells)} cell types, {scan_flops} scan flops, {netlist.chains} chains"
          + (f", {len(partitions)} partitions" if partitions else ""))
    for chain, count in enumerate(falling):
        if count:
            print(f"chain {chain} holds {count} falling-edge flops, so it returns a bit after {delays[chain]} cycles")


if __name__ == "__main__":
    main()
