#!/usr/bin/env python3
"""Spare cells of a routed DEF: the list for the hand-off, with each spare
marked free or used, and the largest distance from any standard-cell site to
the nearest spare group."""

import argparse
import math
import re
import sys


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    units = None
    rows = []
    components = []
    pins = {}
    section = None
    pending = ""
    in_header = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif words[0] == "NETS":
                section = "nets"
            elif section == "nets":
                # Connections stand in a net's first lines, ahead of its routing
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    in_header = True
                if in_header:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                        if instance.startswith("spare_"):
                            pins.setdefault(instance, {})[pin] = net
                    if "+" in line or line.rstrip().endswith(";"):
                        in_header = False
            elif section == "components":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, float(x), float(y), orient))
                    pending = ""
    if units is None:
        raise ValueError(f"{path}: no UNITS")
    return units, rows, components, pins


# A spare is free while a gate's output is open and its inputs are on its
# group's tie nets, or a flop's data input is on them (its clock, scan pins
# and output stay in the tree and the chain). The metal-only ECO takes a
# spare by the same rule.
OUTPUT_PINS = {"Y", "QN", "H", "L"}
CHAIN_PINS = {"CLK", "SE", "SI"}


def spare_state(name, master, connections):
    group = re.match(r"(spare_\d+)_", name).group(1)
    if master.startswith("TIE"):
        return "tie"
    ties = {f"{group}_low", f"{group}_high"}
    flop = master.startswith("SDF")
    for pin, net in connections.items():
        if pin in OUTPUT_PINS:
            if not flop:
                return "used"
        elif flop and pin in CHAIN_PINS:
            continue
        elif net not in ties:
            return "used"
    return "free"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--step", type=float, default=1.0, help="sampling step along a row, um")
    parser.add_argument("--reach", type=float, help="fail when a site lies farther than this from a group, um")
    parser.add_argument("--list", help="write the spare cells here")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, rows, components, pins = read_def(args.def_path)
    if not rows:
        print(f"FAIL spare cells: no rows in {args.def_path}")
        return 1

    # Spare cells and their groups
    spares = []
    groups = {}
    for name, master, x, y, orient in components:
        match = re.match(r"spare_(\d+)_", name)
        if not match:
            continue
        if master not in sizes:
            print(f"FAIL spare cells: no LEF size for {master}")
            return 1
        width, height = sizes[master]
        left, bottom = x / units, y / units
        spares.append((name, master, left, bottom, orient, spare_state(name, master, pins.get(name, {}))))
        groups.setdefault(match.group(1), []).append((left + width / 2, bottom + height / 2))
    if not groups:
        print(f"FAIL spare cells: none in {args.def_path}")
        return 1
    centres = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for group, points in groups.items()}

    # Macros, from their LEF size; a site under one is no standard-cell site
    macros = []
    for name, master, x, y, orient in components:
        if master in sizes and sizes[master][0] > 10 * args.row_height and sizes[master][1] > 10 * args.row_height:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x / units, y / units, x / units + width, y / units + height))

    farthest = (0.0, None, None)
    sites = 0
    points = list(centres.items())
    for row_x, row_y, count, step in rows:
        left = row_x / units
        right = left + count * step / units
        y = row_y / units + args.row_height / 2
        covering = [m for m in macros if m[1] <= y <= m[3]]
        x = left + args.step / 2
        while x < right:
            if not any(m[0] <= x <= m[2] for m in covering):
                sites += 1
                distance, group = min((math.hypot(x - cx, y - cy), g) for g, (cx, cy) in points)
                if distance > farthest[0]:
                    farthest = (distance, (x, y), group)
            x += args.step

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("# Spare cells of the routed layout (written by scripts/spare_cells.py)\n")
            handle.write("# group centre_x_um centre_y_um, then instance master x_um y_um orientation state\n")
            for group in sorted(groups, key=int):
                cx, cy = centres[group]
                handle.write(f"group spare_{group} {cx:.3f} {cy:.3f}\n")
                for name, master, x, y, orient, state in sorted(s for s in spares if s[0].startswith(f"spare_{group}_")):
                    handle.write(f"  {name} {master} {x:.3f} {y:.3f} {orient} {state}\n")

    distance, place, group = farthest
    used = sum(1 for spare in spares if spare[5] == "used")
    text = (f"{len(groups)} groups, {len(spares)} cells, {used} used; farthest of {sites} sites is {distance:.1f} um from a group"
            f" (site at {place[0]:.1f}, {place[1]:.1f}, nearest spare_{group})")
    if args.reach is not None and distance > args.reach:
        print(f"FAIL spare spread: {text}, over {args.reach} um")
        return 1
    print(f"{'PASS' if args.reach is not None else 'INFO'} spare spread: {text}"
          + (f", within {args.reach} um" if args.reach is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
