#!/usr/bin/env python3
"""Bump feed points of the top on its M9 supply straps, for one alignment of
the chip's bump array (Moonwort-CPR integration notes, Power grid)."""

import argparse
import os
import re
import sys


def parse_def(path, layer):
    """Die box and the straps of each special net on one layer, in um."""
    die = None
    straps = {}
    units = 1000.0
    net = None
    in_special = False
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = [value / units for value in numbers[:4]]
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                break
            elif in_special:
                statement.append(text)
                if text.endswith(";"):
                    joined = " ".join(statement)
                    statement = []
                    match = re.match(r"-\s+(\S+)", joined)
                    if match:
                        net = match.group(1)
                        straps.setdefault(net, []).extend(net_shapes(joined, layer, units))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, straps


def net_shapes(statement, layer, units):
    shapes = []

    # Path wires: LAYER WIDTH [+ SHAPE S] ( x y ) ( x y ), where * repeats a value
    path = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)((?:\s+\+\s+\S+\s+\S+)*)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)")
    for match in path.finditer(statement):
        if match.group(1) != layer:
            continue
        half = int(match.group(2)) / 2.0
        points = []
        for x_text, y_text in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(4)):
            x = points[-1][0] if x_text == "*" else float(x_text)
            y = points[-1][1] if y_text == "*" else float(y_text)
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            # A special wire ends at its points, and its width widens it only sideways
            if x0 == x1:
                box = (box[0], min(y0, y1), box[2], max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), box[1], max(x0, x1), box[3])
            shapes.append(tuple(value / units for value in box))

    # Rectangles
    for match in re.finditer(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
        if match.group(1) == layer:
            shapes.append(tuple(float(match.group(index)) / units for index in range(2, 6)))
    return shapes


def grid_positions(low, high, offset, pitch, edge):
    """Bump centres of one axis inside the die, on its edges too if asked."""
    positions = []
    index = int((low - offset) // pitch)
    while offset + index * pitch <= high:
        position = offset + index * pitch
        if low < position < high or (edge and position in (low, high)):
            positions.append((index, position))
        index += 1
    return positions


def points_under_pad(straps, centre, pad, step):
    """Points on the centre line of each strap under a square pad."""
    x, y = centre
    left, bottom, right, top = x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2
    points = []
    for strap in straps:
        overlap = (max(left, strap[0]), max(bottom, strap[1]), min(right, strap[2]), min(top, strap[3]))
        if overlap[0] >= overlap[2] or overlap[1] >= overlap[3]:
            continue
        vertical = (strap[3] - strap[1]) >= (strap[2] - strap[0])
        if vertical:
            fixed = (overlap[0] + overlap[2]) / 2
            along = (overlap[1], overlap[3])
        else:
            fixed = (overlap[1] + overlap[3]) / 2
            along = (overlap[0], overlap[2])
        count = max(1, int(round((along[1] - along[0]) / step)))
        spacing = (along[1] - along[0]) / count
        for index in range(count):
            moving = along[0] + (index + 0.5) * spacing
            points.append((fixed, moving) if vertical else (moving, fixed))
    return sorted(set((round(px, 3), round(py, 3)) for px, py in points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the supply straps as special nets")
    parser.add_argument("--offset", type=float, required=True, help="array offset from the die origin in x and y, um")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size, um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the points along a strap, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"],
                        help="the net on the bump at even index sum, then the other")
    parser.add_argument("--edge-bumps", action="store_true",
                        help="also take bumps centred on the die's edge, where a strap of their net lies under the pad")
    parser.add_argument("--format", choices=["toml", "vsrc"], default="toml")
    parser.add_argument("--net", help="for vsrc: the net to write")
    parser.add_argument("--volts", type=float, help="for vsrc: the net's voltage")
    parser.add_argument("--output", help="file to write; default standard output")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        sys.exit(f"FAIL no DEF {args.def_file}")
    die, straps = parse_def(args.def_file, args.layer)
    for net in args.nets:
        if not straps.get(net):
            sys.exit(f"FAIL {args.def_file}: net {net} has no {args.layer} strap")

    # Checkerboard: the rails alternate along rows and columns. A bump centred
    # on the die's edge has half its pad over the neighbour, so by default it
    # is not counted on.
    bumps = {net: [] for net in args.nets}
    missing = []
    for column, x in grid_positions(die[0], die[2], args.offset, args.pitch, args.edge_bumps):
        for row, y in grid_positions(die[1], die[3], args.offset, args.pitch, args.edge_bumps):
            net = args.nets[(column + row) % 2]
            points = points_under_pad(straps[net], (x, y), args.pad, args.step)
            on_edge = x in (die[0], die[2]) or y in (die[1], die[3])
            if not points and on_edge:
                print(f"{net} bump at ({x:g}, {y:g}) on the die's edge has no strap of its net under it, left out", file=sys.stderr)
                continue
            if not points:
                missing.append(f"{net} bump at ({x:g}, {y:g})")
            bumps[net].append(((x, y), points))
    if missing:
        for text in missing:
            print(f"FAIL no {args.layer} strap of its net under the {args.pad:g} um pad of the {text}", file=sys.stderr)
        sys.exit(1)
    if not any(bumps.values()):
        sys.exit(f"FAIL no bump lies over the die at an offset of {args.offset:g} um")

    lines = []
    if args.format == "toml":
        lines.append(f"# Generated by scripts/bump_sources.py from {args.def_file}: do not edit")
        lines.append(f"# {args.pitch:g} um bump array at an offset of {args.offset:g} um, "
                     f"{args.pad:g} um pads, points every {args.step:g} um on the {args.layer} straps, "
                     f"bumps on the die's edge {'taken' if args.edge_bumps else 'left out'}")
        lines.append("[power]")
        for net in args.nets:
            lines.append(f"sources.{net} = [")
            for (x, y), points in bumps[net]:
                row = ", ".join(f'["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in points)
                lines.append(f"    {row},  # bump {x:g}, {y:g}")
            lines.append("]")
    else:
        if args.net not in bumps or args.volts is None:
            sys.exit("vsrc output needs --net (one of --nets) and --volts")
        # Each point feeds a square as wide as the step, so that the squares
        # cover the strap under the pad
        for (x, y), points in bumps[args.net]:
            for px, py in points:
                lines.append(f"{px:.3f}, {py:.3f}, {args.step:g}, {args.volts:g}")

    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    for net in args.nets:
        count = sum(len(points) for _, points in bumps[net])
        print(f"{net}: {len(bumps[net])} bumps, {count} points at an offset of {args.offset:g} um", file=sys.stderr)


if __name__ == "__main__":
    main()
