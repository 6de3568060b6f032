#!/usr/bin/env python3
"""Threshold flavors of the cells of each level and of the whole design,
held to the SLVT share of the Moonwort-CPR specification (Timing)."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_NAME = re.compile(r"^\S+_ASAP7_75t_([A-Z]+)$")

# Fill, decap and tap cells have no logic, so the share leaves them out
PHYSICAL = ["FILLER*", "DECAP*", "TAPCELL*"]

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                 "tri", "parameter", "localparam", "defparam"}


def read_verilog(path):
    """Top module name and the cells under it, with submodules expanded."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
        cells = Counter()
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(", statement)
            if match and match.group(1) not in VERILOG_WORDS:
                cells[match.group(1)] += 1
        modules[name] = cells
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"FAIL {path}: expected one top module, found {sorted(tops)}")

    def expand(name):
        cells = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in expand(cell).items():
                    cells[leaf] += count * leaf_count
            else:
                cells[cell] += count
        return cells

    return tops[0], expand(tops[0])


def read_def(path):
    """Design name and the cell of every component."""
    design = None
    cells = Counter()
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                cells[words[2]] += 1
    if design is None:
        sys.exit(f"FAIL {path}: no DESIGN")
    return design, cells


def count_level(cells, macros, levels):
    """Flavor counts, physical cells, macros, hardened blocks and unknown cells."""
    flavors = Counter()
    physical = Counter()
    blocks = Counter()
    listed = Counter()
    unknown = Counter()
    for cell, count in cells.items():
        match = CELL_NAME.match(cell)
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in PHYSICAL) and match:
            physical[FLAVORS.get(match.group(1), match.group(1))] += count
        elif match and match.group(1) in FLAVORS:
            flavors[FLAVORS[match.group(1)]] += count
        elif cell in levels:
            blocks[cell] += count
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
            listed[cell] += count
        else:
            unknown[cell] += count
    return flavors, physical, blocks, listed, unknown


def share_line(name, flavors):
    total = sum(flavors.values())
    slvt = 100.0 * flavors["SLVT"] / total if total else 0.0
    parts = "  ".join(f"{flavor} {flavors[flavor]}" for flavor in ("LVT", "SLVT", "RVT"))
    return total, slvt, f"{name:<24} cells {total:>7}  {parts}  SLVT {slvt:.2f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="final netlists (.v) or DEF files, one a level")
    parser.add_argument("--limit-pct", type=float, required=True, help="largest SLVT share of the cells")
    parser.add_argument("--macros", nargs="*", default=["fakeram7_*", "fakeregfile_*"],
                        help="name patterns of macros, which have no flavor")
    args = parser.parse_args()

    levels = {}
    for path in args.netlists:
        try:
            name, cells = read_def(path) if path.endswith(".def") else read_verilog(path)
        except OSError as error:
            sys.exit(f"FAIL {path}: {error.strerror}")
        if name in levels:
            sys.exit(f"FAIL {path}: level {name} is given twice")
        levels[name] = (path, cells)

    failures = []
    counted = {}
    for name, (path, cells) in levels.items():
        flavors, physical, blocks, listed, unknown = count_level(cells, args.macros, levels)
        counted[name] = (flavors, blocks)
        total, slvt, line = share_line(name, flavors)
        print(f"{line}  ({path})")
        if physical:
            print(f"{'':<24} fill, decap and tap cells, left out: " + ", ".join(f"{flavor} {count}" for flavor, count in sorted(physical.items())))
        for cell, count in sorted(listed.items()):
            print(f"{'':<24} macro {cell} x{count}")
        for cell, count in sorted(blocks.items()):
            print(f"{'':<24} hardened block {cell} x{count}")
        for cell, count in sorted(unknown.items()):
            failures.append(f"{name}: cell {cell} (x{count}) has no recognised flavor and is neither a listed macro nor a level given")
        if total == 0:
            failures.append(f"{name}: no standard cell found in {path}")
        elif slvt > args.limit_pct:
            failures.append(f"{name}: SLVT is {slvt:.2f}% of cells (limit {args.limit_pct:g}%)")

    # The whole design: each level's own cells times the copies above it
    parents = {child for _, blocks in counted.values() for child in blocks}
    roots = [name for name in counted if name not in parents]
    if len(levels) > 1:
        if len(roots) != 1:
            failures.append(f"the levels {sorted(levels)} do not form one hierarchy (tops: {sorted(roots)})")
        else:
            whole = Counter()

            def add(name, copies):
                flavors, blocks = counted[name]
                for flavor, count in flavors.items():
                    whole[flavor] += copies * count
                for child, count in blocks.items():
                    add(child, copies * count)

            add(roots[0], 1)
            total, slvt, line = share_line(f"whole design ({roots[0]})", whole)
            print(line)
            if slvt > args.limit_pct:
                failures.append(f"whole design: SLVT is {slvt:.2f}% of cells (limit {args.limit_pct:g}%)")
    else:
        print("whole design: not counted, one level was given")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS SLVT at most {args.limit_pct:g}% of cells at every level given")


if __name__ == "__main__":
    main()
