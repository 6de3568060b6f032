#!/usr/bin/env python3
"""Cell models and chain figures for the scan shift bench of a netlist."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", re.M)
KIT_SUFFIX = "_ASAP7_75t_R"
FLAVORS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")

# Clock to QN of the scan flops, in ns
CLOCK_TO_Q = "0.02"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_netlist(path, top):
    text = path.read_text()
    cells = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1

    if not re.search(rf"^\s*module\s+{top}\b", text, re.M):
        fail(f"{path} holds no module {top}")

    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width:
        fail(f"{path} has no scan_in bus")
    return cells, int(width.group(1)) + 1


def split_kit_file(text):
    """Primitives and cell modules of one kit file, as lists of text."""
    primitives = re.findall(r"^primitive\b.*?^endprimitive\b", text, re.M | re.S)
    modules = re.findall(r"^module\b.*?^endmodule\b", text, re.M | re.S)
    return primitives, modules


def write_models(kit_dir, cells, output):
    primitives = {}
    models = {}
    for path in sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v")):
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
            if base.startswith("SDFH"):
                body, count = re.subn(r"buf\s*\(QN,", f"buf #{CLOCK_TO_Q} (QN,", body)
                if count != 1:
                    fail(f"no QN buffer in the model of {base}")
            parts.append("`celldefine\n" + body + "\n`endcelldefine")
            written.add(cell)
    output.write_text("\n\n".join(parts) + "\n")
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="cpr_part")
    parser.add_argument("--cell-models", required=True, type=pathlib.Path)
    parser.add_argument("--macro-models", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    cells, chains = read_netlist(args.netlist, args.top)

    args.out.mkdir(parents=True, exist_ok=True)
    cell_file = args.out / "cells.v"
    written = write_models(args.cell_models, cells, cell_file)

    # Every cell of the netlist needs a model
    macros = set()
    for path in args.macro_models:
        macros.update(MODULE.findall(path.read_text()))
    missing = sorted(set(cells) - written - macros)
    if missing:
        fail("no model for " + ", ".join(missing))

    scan_flops = sum(count for cell, count in cells.items() if cell.startswith("SDFH"))
    if scan_flops == 0:
        fail(f"no scan flops in {args.netlist}")

    (args.out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {chains};\n"
        f"localparam int SCAN_FLOPS = {scan_flops};\n"
    )
    used_macros = sorted(path for path in args.macro_models if set(MODULE.findall(path.read_text())) & set(cells))
    files = [f"+incdir+{args.out.absolute()}", str(cell_file.absolute())]
    files += [str(path.absolute()) for path in used_macros]
    files += [str(args.netlist.absolute()), str(args.bench.absolute())]
    (args.out / "files.f").write_text("\n".join(files) + "\n")

    print(f"{len(cells)} cell types, {scan_flops} scan flops, {chains} chains")


if __name__ == "__main__":
    main()
