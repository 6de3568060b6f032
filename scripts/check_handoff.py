#!/usr/bin/env python3
"""Reads a level's hand-off views as chip integration will and holds them
against the routed DEF and the level's sign-off run."""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from collections import defaultdict

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMING_SCRIPT = os.path.join(PROJECT_ROOT, "flow", "common", "handoff_timing.tcl")

# Groups of ports that the specification gives a budget, in report order
PORT_GROUPS = ["eq_*", "dm_*", "slx_*", "rp_*"]
CLOCKS = ["clk", "rp_clk"]

# Each side's figure for a port is its worst path through the port, with the
# budgets counted from sign-off's own reference register, so the views and
# sign-off's layout see the same outside world. What is left between them is
# the view's tables, the port slew and the driver's derate.
MODEL_ALLOWANCE_PS = 5.0
TIMER_TIMEOUT_S = 1800


class Findings:
    def __init__(self):
        self.sections = []

    def section(self, title):
        self.sections.append({"title": title, "errors": [], "lines": []})

    def error(self, text):
        self.sections[-1]["errors"].append(text)

    def line(self, text):
        self.sections[-1]["lines"].append(text)

    def failed(self):
        return any(section["errors"] for section in self.sections)

    def write(self, stream, error_limit=40):
        for section in self.sections:
            status = "FAIL" if section["errors"] else "PASS"
            print(f"== {section['title']}: {status}", file=stream)
            for text in section["lines"]:
                print(f"   {text}", file=stream)
            for text in section["errors"][:error_limit]:
                print(f"   error: {text}", file=stream)
            left = len(section["errors"]) - error_limit
            if left > 0:
                print(f"   ... and {left} more errors", file=stream)


def read_text(path):
    with open(path) as stream:
        return stream.read()


def file_hash(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Manifest

def check_manifest(handoff_dir, design, findings):
    findings.section("manifest")
    manifest = os.path.join(handoff_dir, "manifest.txt")
    if not os.path.isfile(manifest):
        findings.error(f"no manifest: {manifest}")
        return
    listed = {}
    for row in read_text(manifest).splitlines():
        if row.strip():
            digest, name = row.split()
            listed[name] = digest
    expected = [f"{design}.lef", f"{design}.def", f"{design}.gds", f"{design}.v", f"{design}.spef",
                f"{design}.func.sdc", f"{design}.shift.sdc"] + [f"{design}_{corner}.lib" for corner in ("SS", "FF", "TT")]
    for name in expected:
        if name not in listed:
            findings.error(f"{name} is not in the manifest")
    for name, digest in sorted(listed.items()):
        path = os.path.join(handoff_dir, name)
        if not os.path.isfile(path):
            findings.error(f"{name} is listed but missing")
            continue
        if file_hash(path) != digest:
            findings.error(f"{name} does not match its hash in the manifest")
    findings.line(f"{len(listed)} files listed, {len(expected)} views expected")


# LEF and DEF

def parse_lef(path, design):
    units = 1000.0
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": defaultdict(list)}
    pin = None
    layer = None
    in_macro = False
    in_obstruction = False
    text = re.sub(r"#[^\n]*", "", read_text(path))
    for statement in text.replace("\n", " ").split(";"):
        words = statement.split()
        if words and words[0] == "UNITS":
            words = words[1:]
        if not words:
            continue
        # END lines carry no semicolon, so they lead the next statement
        while words and words[0] == "END":
            if len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
                words = words[2:]
            elif in_obstruction and (len(words) == 1 or words[1] != design):
                in_obstruction = False
                words = words[1:]
            elif len(words) > 1 and words[1] == design:
                in_macro = False
                words = words[2:]
            elif len(words) > 1 and words[1] == "UNITS":
                words = words[2:]
            else:
                words = words[1:]
        if not words:
            continue
        keyword = words[0]
        if keyword == "DATABASE" and len(words) >= 3:
            units = float(words[2])
        elif keyword == "MACRO":
            in_macro = words[1] == design
        elif not in_macro:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            if len(words) > 2:
                words = words[2:]
                keyword = words[0]
        elif keyword == "OBS":
            in_obstruction = True
            pin = None
            if len(words) > 1:
                words = words[1:]
                keyword = words[0]
        if keyword == "PORT":
            words = words[1:]
            keyword = words[0] if words else ""
        if keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].setdefault(layer, [])
        elif keyword == "RECT":
            numbers = [float(word) for word in words[1:] if word not in ("MASK",)][-4:]
            shape = tuple(round(value * units) for value in numbers)
            box = (min(shape[0], shape[2]), min(shape[1], shape[3]), max(shape[0], shape[2]), max(shape[1], shape[3]))
            if in_obstruction:
                macro["obstructions"][layer].append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif keyword == "POLYGON" and pin is not None:
            pin["shapes"].append((layer, ("polygon",)))
    macro["units"] = units
    return macro


ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def place_box(box, at, orientation):
    x1, y1 = ORIENTATIONS[orientation](box[0], box[1])
    x2, y2 = ORIENTATIONS[orientation](box[2], box[3])
    return (min(x1, x2) + at[0], min(y1, y2) + at[1], max(x1, x2) + at[0], max(y1, y2) + at[1])


def parse_def(path):
    design = {"units": None, "die": None, "pins": {}, "special": defaultdict(list), "layers": set()}
    section = None
    statement = []
    coordinates = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")
    routed_layer = re.compile(r"(?:ROUTED|FIXED|NEW)\s+(\S+)")
    with open(path) as stream:
        for row in stream:
            words = row.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y, _ in coordinates.findall(row)]
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                    design["die_points"] = len(points)
                elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS" or section == "SPECIALNETS":
                for layer in routed_layer.findall(row):
                    design["layers"].add(layer)
            if section == "SPECIALNETS":
                if words[0] == "-":
                    special_net = words[1]
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+(\(.*?\))\s+(\(.*?\))", row)
                if match:
                    layer, width = match.group(1), int(match.group(2))
                    ends = []
                    for x, y, _ in coordinates.findall(match.group(3) + match.group(4)):
                        last = ends[-1] if ends else (0, 0)
                        ends.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    design["special"][special_net].append((layer, width, ends))
                continue
            if section != "PINS":
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            add_def_pin(design, statement)
            statement = []
    return design


def add_def_pin(design, words):
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            index += 2
            if keyword == "DIRECTION":
                pin["direction"] = words[index]
            elif keyword == "USE":
                pin["use"] = words[index]
            elif keyword == "PORT":
                ports.append({"boxes": [], "at": None})
            elif keyword == "LAYER":
                if not ports:
                    ports.append({"boxes": [], "at": None})
                corner = words.index("(", index)
                numbers = [int(words[corner + offset]) for offset in (1, 2, 5, 6)]
                ports[-1]["boxes"].append((words[index], tuple(numbers)))
            elif keyword == "POLYGON":
                if not ports:
                    ports.append({"boxes": [], "at": None})
                ports[-1]["boxes"].append((words[index], ("polygon",)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"boxes": [], "at": None})
                ports[-1]["at"] = ((int(words[index + 1]), int(words[index + 2])), words[index + 4])
            continue
        index += 1
    for port in ports:
        for layer, numbers in port["boxes"]:
            if numbers and numbers[0] == "polygon":
                pin["shapes"].append((layer, numbers))
                continue
            box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]), max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if port["at"] is None:
                pin["shapes"].append((layer, ("unplaced",) + box))
            else:
                pin["shapes"].append((layer, place_box(box, *port["at"])))
    design["pins"][pin["name"]] = pin


def check_lef(lef_path, def_path, design_name, findings):
    findings.section("LEF against the routed DEF")
    for path in (lef_path, def_path):
        if not os.path.isfile(path):
            findings.error(f"missing: {path}")
            return None
    handoff_def = os.path.join(os.path.dirname(lef_path), f"{design_name}.def")
    if not os.path.isfile(handoff_def) or file_hash(handoff_def) != file_hash(def_path):
        findings.error(f"the hand-off DEF is not the routed DEF {def_path}, so the views may come from another layout")
    lef = parse_lef(lef_path, design_name)
    layout = parse_def(def_path)
    if lef["size"] is None:
        findings.error(f"no MACRO {design_name} with a SIZE in {lef_path}")
        return None
    if layout["die"] is None or layout["units"] is None:
        findings.error(f"no DIEAREA or UNITS in {def_path}")
        return None

    # Shapes of both in DEF units, counted from the lower left of the outline
    scale = layout["units"] / lef["units"]
    die = layout["die"]
    origin = [round(value * layout["units"]) for value in lef["origin"]]

    def from_lef(box):
        if box[0] == "polygon":
            return box
        return tuple(round(value * scale) + origin[index % 2] for index, value in enumerate(box))

    def from_def(box):
        if box[0] in ("polygon", "unplaced"):
            return box
        return tuple(value - die[index % 2] for index, value in enumerate(box))

    width = die[2] - die[0]
    height = die[3] - die[1]
    size = (round(lef["size"][0] * layout["units"]), round(lef["size"][1] * layout["units"]))
    findings.line(f"SIZE {lef['size'][0]} x {lef['size'][1]} um, DIEAREA {width / layout['units']} x {height / layout['units']} um")
    if layout.get("die_points", 2) != 2:
        findings.error(f"DIEAREA has {layout['die_points']} points, so the block is not a rectangle")
    if size != (width, height):
        findings.error(f"SIZE {lef['size'][0]} x {lef['size'][1]} differs from DIEAREA {width / layout['units']} x {height / layout['units']}")

    # Pins: direction, use, layer and shapes
    def_pins = layout["pins"]
    lef_pins = lef["pins"]
    compared = 0
    for name, pin in sorted(def_pins.items()):
        if name not in lef_pins:
            findings.error(f"pin {name} is in the DEF but not in the LEF")
            continue
        abstract = lef_pins[name]
        compared += 1
        if (abstract["direction"] or "").upper() != (pin["direction"] or "").upper():
            findings.error(f"pin {name}: direction {abstract['direction']} in the LEF, {pin['direction']} in the DEF")
        if abstract["use"].upper() != pin["use"].upper():
            findings.error(f"pin {name}: use {abstract['use']} in the LEF, {pin['use']} in the DEF")
        lef_shapes = sorted((layer, from_lef(box)) for layer, box in abstract["shapes"])
        def_shapes = sorted((layer, from_def(box)) for layer, box in pin["shapes"])
        if any(box[0] in ("polygon", "unplaced") for _, box in lef_shapes + def_shapes):
            findings.error(f"pin {name} has a polygon or an unplaced port, which this check does not compare")
        elif lef_shapes != def_shapes:
            only_lef = [shape for shape in lef_shapes if shape not in def_shapes]
            only_def = [shape for shape in def_shapes if shape not in lef_shapes]
            findings.error(f"pin {name}: {len(only_lef)} shapes only in the LEF {format_shapes(only_lef, layout['units'])}, "
                           f"{len(only_def)} only in the DEF {format_shapes(only_def, layout['units'])}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        findings.error(f"pin {name} is in the LEF but not in the DEF")
    findings.line(f"{compared} pins compared ({len(def_pins)} in the DEF, {len(lef_pins)} in the LEF)")

    # Supply pins: each strap of a supply net on its pin layer is a pin shape
    supplies = [name for name, pin in def_pins.items() if pin["use"].upper() in ("POWER", "GROUND")]
    if not supplies:
        findings.error("the DEF has no supply pin")
    for name in sorted(supplies):
        pin_layers = {layer for layer, _ in lef_pins.get(name, {"shapes": []})["shapes"]}
        lef_boxes = [from_lef(box) for _, box in lef_pins.get(name, {"shapes": []})["shapes"]]
        straps = [stripe for stripe in layout["special"].get(name, []) if stripe[0] in pin_layers]
        uncovered = 0
        for layer, strap_width, ends in straps:
            box = stripe_box(ends, strap_width)
            if box is None:
                continue
            box = from_def(box)
            if not any(covers(outer, box) for outer in lef_boxes):
                uncovered += 1
        findings.line(f"supply {name}: {def_pins[name]['use']}, {len(lef_boxes)} pin shapes on {', '.join(sorted(pin_layers)) or 'no layer'}, "
                      f"{len(straps)} straps of the net on those layers in the DEF")
        if not straps:
            findings.error(f"supply {name}: the DEF has no strap of the net on the LEF's pin layers")
        if uncovered:
            findings.error(f"supply {name}: {uncovered} of {len(straps)} straps lie outside the LEF's pin shapes")

    # Blockages: every layer that the DEF routes on is blocked over the whole outline
    outline = (0, 0, size[0], size[1])
    missing = []
    for layer in sorted(layout["layers"], key=layer_order):
        boxes = [from_lef(box) for box in lef["obstructions"].get(layer, [])]
        if not any(covers(box, outline) for box in boxes):
            missing.append(layer)
            state = "has no OBS" if layer not in lef["obstructions"] else \
                ("has an OBS layer with no shape" if not boxes else "has OBS that leaves part of the outline open")
            findings.error(f"layer {layer} is routed in the DEF but {state} in the LEF, so a chip route there would short")
    findings.line(f"routed layers in the DEF: {', '.join(sorted(layout['layers'], key=layer_order))}; "
                  f"blocked over the outline in the LEF: {', '.join(sorted(set(layout['layers']) - set(missing), key=layer_order))}")
    return lef


def layer_order(layer):
    digits = re.findall(r"\d+", layer)
    return (int(digits[0]) if digits else 0, layer)


def stripe_box(ends, width):
    if len(ends) < 2:
        return None
    (x1, y1), (x2, y2) = ends[0], ends[1]
    half = width // 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)


def covers(outer, inner):
    if outer[0] == "polygon" or inner[0] == "polygon":
        return False
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def format_shapes(shapes, units, limit=2):
    text = [f"{layer} ({' '.join(f'{value / units:g}' for value in box)})"
            for layer, box in shapes[:limit]]
    return "[" + ", ".join(text) + (", ..." if len(shapes) > limit else "") + "]"


# Specification and hand-off constraints

def spec_port_value(limits, port, mode, key):
    for entry in limits.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in names):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if key in entry:
            return entry[key]
    return None


def spec_clock(limits, clock, mode):
    for entry in limits.get("timing", {}).get("clock", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(clock, pattern) for pattern in names):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        return entry
    return None


def parse_mode_sdc(path):
    constraints = {"clocks": {}, "uncertainty": defaultdict(dict), "delays": defaultdict(dict), "cases": [], "bounded": set()}
    port_list = re.compile(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]")
    for row in read_text(path).replace("\\\n", " ").splitlines():
        words = row.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1]
            constraints["clocks"][name] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty":
            kind = "setup" if "-setup" in words else "hold"
            constraints["uncertainty"][words[-1]][kind] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?([^\]}]*)\}?\]", row).group(1).strip()
            bound = "max" if "-max" in words else "min"
            for port in "".join(port_list.findall(row)[-1]).split():
                constraints["delays"][port][bound] = (float(words[1]), clock, words[0] == "set_input_delay")
        elif words[0] == "set_case_analysis":
            constraints["cases"].append(row.strip())
        elif words[0] == "set_max_delay" and "-from" in words:
            for ports in port_list.findall(row):
                constraints["bounded"].update("".join(ports).split())
    return constraints


def check_constraints(sdc_path, limits, findings):
    findings.section("hand-off func constraints against the specification")
    if not os.path.isfile(sdc_path):
        findings.error(f"missing: {sdc_path}")
        return None
    constraints = parse_mode_sdc(sdc_path)
    for clock, period in sorted(constraints["clocks"].items()):
        entry = spec_clock(limits, clock, "func")
        if entry is None:
            findings.error(f"clock {clock} has no entry in the limits")
            continue
        spec_period = entry["period_ns"] * 1000.0
        hold, setup = (value * 1000.0 for value in entry["uncertainty_ns"])
        findings.line(f"clock {clock}: {period:g} ps, uncertainty setup {constraints['uncertainty'][clock].get('setup')} ps, "
                      f"hold {constraints['uncertainty'][clock].get('hold')} ps")
        if abs(period - spec_period) > 0.05:
            findings.error(f"clock {clock}: period {period} ps, the specification's {spec_period} ps")
        if constraints["uncertainty"][clock].get("setup") != setup or constraints["uncertainty"][clock].get("hold") != hold:
            findings.error(f"clock {clock}: uncertainty {dict(constraints['uncertainty'][clock])}, the specification's setup {setup} and hold {hold} ps")
    for name in CLOCKS:
        if name not in constraints["clocks"]:
            findings.error(f"no clock {name} in {sdc_path}")

    # Budgets of the ports in the groups, in ps
    budgets = {}
    for port, bounds in sorted(constraints["delays"].items()):
        if not any(fnmatch.fnmatchcase(port, group) for group in PORT_GROUPS):
            continue
        if set(bounds) != {"max", "min"}:
            findings.error(f"port {port}: only a {'/'.join(bounds)} delay in the hand-off constraints")
            continue
        _, clock, is_input = bounds["max"]
        period = constraints["clocks"].get(clock)
        kind = "input" if is_input else "output"
        spec_ns = spec_port_value(limits, port, "func", f"{kind}_ns")
        spec_pct = spec_port_value(limits, port, "func", f"{kind}_pct")
        if spec_ns is not None:
            spec_min, spec_max = (value * 1000.0 for value in spec_ns)
        elif spec_pct is not None and period is not None:
            spec_min, spec_max = (value * period / 100.0 for value in spec_pct)
        else:
            findings.error(f"port {port}: no {kind} budget in the limits")
            continue
        sdc_max, sdc_min = bounds["max"][0], bounds["min"][0]
        if abs(sdc_max - spec_max) > 0.05 or abs(sdc_min - spec_min) > 0.05:
            findings.error(f"port {port}: {kind} delay max {sdc_max} min {sdc_min} ps in the hand-off, "
                           f"the specification's max {spec_max:g} min {spec_min:g} ps")
        budgets[port] = {"direction": kind, "clock": clock, "max": spec_max, "min": spec_min}
    for port in sorted(constraints["bounded"]):
        findings.line(f"port {port} is bounded by set_max_delay alone and has no budget to compare")
    counts = defaultdict(int)
    for port in budgets:
        counts[group_of(port, budgets[port]["direction"])] += 1
    findings.line("ports with a budget: " + ", ".join(f"{group} {count}" for group, count in sorted(counts.items())))
    return constraints, budgets


def group_of(port, direction):
    for group in PORT_GROUPS:
        if fnmatch.fnmatchcase(port, group):
            return f"{group} {direction}s"
    return f"{port} {direction}"


# Timing on the view and on sign-off's layout

def liberty_pins(path):
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', read_text(path)):
        pins[match.group(1)] = match.group(2)
    return pins


def write_wrapper(path, design, pins):
    buses = defaultdict(list)
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses[(match.group(1), direction)].append(int(match.group(2)))
        else:
            buses[(name, direction)] = None
    declarations = []
    connections = []
    for (name, direction), bits in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{name}")
        connections.append(f"    .{name}({name})")
    with open(path, "w") as stream:
        stream.write(f"module {design}_chip (\n" + ",\n".join(declarations) + "\n);\n")
        stream.write(f"  {design} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def write_outside(path, limits, constraints, budgets, references, path_delay):
    rows = ["# Outside world of the block at its ports, in ps and fF"]
    for clock, period in sorted(constraints["clocks"].items()):
        rows.append(f"create_clock -name {clock} -period {period:g} [get_ports {clock}]")
        rows.append(f"set_clock_uncertainty -setup {constraints['uncertainty'][clock]['setup']:g} [get_clocks {clock}]")
        rows.append(f"set_clock_uncertainty -hold {constraints['uncertainty'][clock]['hold']:g} [get_clocks {clock}]")
    rows.extend(constraints["cases"])
    driver = spec_port_value(limits, "*", "func", "driver")
    load = spec_port_value(limits, "*", "func", "load_ff")
    rows.append(f"set_driving_cell -lib_cell {driver} [all_inputs]")
    rows.append(f"set_load {load:g} [all_outputs]")
    rows.append("# Each budget counts from the clock arrival at sign-off's reference register")
    for port, budget in sorted(budgets.items()):
        arrival = references[budget["clock"]]
        if budget["direction"] == "input":
            delay = arrival + budget[path_delay]
        else:
            delay = budget[path_delay] - arrival
        rows.append(f"set_{budget['direction']}_delay -clock {budget['clock']} -{path_delay} {delay:.3f} [get_ports {{{port}}}]")
    with open(path, "w") as stream:
        stream.write("\n".join(rows) + "\n")


def run_timer(command, work, environment, findings, what):
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "port_slack.tsv")
    log = os.path.join(work, "timing.log")
    environment = dict(os.environ, CHECK_OUT=result, **environment)
    if os.path.exists(result):
        os.remove(result)
    with open(log, "w") as stream:
        try:
            run = subprocess.run(command + ["-exit", TIMING_SCRIPT], env=environment, stdout=stream,
                                 stderr=subprocess.STDOUT, cwd=work, timeout=TIMER_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            findings.error(f"the timing run on {what} did not end in {TIMER_TIMEOUT_S} s, see {log}")
            return None
    log_text = read_text(log)
    errors = re.findall(r"^(?:Error|\[ERROR).*$", log_text, re.MULTILINE)
    if run.returncode != 0 or not os.path.isfile(result) or errors:
        findings.error(f"the timing run on {what} failed (exit {run.returncode}) {' '.join(errors[:1])}, see {log}")
        return None
    # Each distinct warning once, with its count
    warnings = {}
    for message in re.findall(r"^(?:Warning|\[WARNING).*$", log_text, re.MULTILINE):
        warnings[message] = warnings.get(message, 0) + 1
    for message, count in warnings.items():
        findings.line(f"timer on {what}: {message}" + (f" ({count} times)" if count > 1 else ""))
    slacks = {}
    far_ends = {}
    references = {}
    for row in read_text(result).splitlines():
        fields = row.split("\t")
        if fields[0] == "reference" and len(fields) == 4:
            references[fields[1]] = (fields[2], float(fields[3]))
        elif fields[0] == "port" and len(fields) == 6:
            slacks[fields[1]] = None if fields[4] == "none" else float(fields[4])
            far_ends[fields[1]] = fields[5]
        else:
            findings.error(f"unread line in {result}: {row}")
            return None
    return slacks, far_ends, references, log


def time_signoff(args, corner, path_delay, budgets, findings):
    # Sign-off's own layout, parasitics and constraints of this corner, in
    # the session that its timing script sets up
    script = os.path.join(args.signoff, "timing", "func", corner, "sta.tcl")
    if not os.path.isfile(script):
        findings.error(f"missing: {script}")
        return None
    environment = dict(CHECK_SIDE="signoff", CHECK_SIGNOFF_SCRIPT=script, CHECK_PATH_DELAY=path_delay,
                       CHECK_PORTS=" ".join(sorted(budgets)))
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads)]
    return run_timer(command, os.path.join(args.work, corner, "signoff"), environment, findings,
                     f"sign-off's {corner} layout")


def time_view(args, corner, path_delay, budgets, constraints, limits, references, findings):
    liberty = os.path.join(args.handoff, f"{args.design}_{corner}.lib")
    if not os.path.isfile(liberty):
        findings.error(f"missing: {liberty}")
        return None
    cell_libs = sorted(
        os.path.join(args.platform_dir, "lib", "NLDM", name)
        for name in os.listdir(os.path.join(args.platform_dir, "lib", "NLDM"))
        if re.fullmatch(rf"asap7sc7p5t_INVBUF_LVT_{corner}_nldm_\d+\.lib(\.gz)?", name))
    if not cell_libs:
        findings.error(f"no {corner} buffer library for the port driver in {args.platform_dir}")
        return None
    work = os.path.join(args.work, corner, "view")
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, f"{args.design}_chip.v")
    outside = os.path.join(work, "outside.sdc")
    write_wrapper(wrapper, args.design, liberty_pins(liberty))
    write_outside(outside, limits, constraints, budgets, references, path_delay)
    environment = dict(CHECK_SIDE="view", CHECK_CELL_LIBS=" ".join(cell_libs), CHECK_LIBERTY=liberty, CHECK_WRAPPER=wrapper,
                       CHECK_TOP=f"{args.design}_chip", CHECK_CONSTRAINTS=outside, CHECK_PATH_DELAY=path_delay,
                       CHECK_PORTS=" ".join(sorted(budgets)))
    return run_timer([args.sta, "-no_splash"], work, environment, findings, os.path.basename(liberty))


def compare_slacks(title, budgets, view, signoff, far_ends, tolerance, findings, table):
    groups = defaultdict(list)
    for port, budget in budgets.items():
        groups[group_of(port, budget["direction"])].append(port)
    findings.line(f"{title}:")
    findings.line(f"  {'group':16} {'ports':>5} {'view worst':>11} {'sign-off worst':>15} {'difference from':>16} {'to':>7} {'tolerance':>10}")
    for group in sorted(groups):
        ports = groups[group]
        for port in ports:
            if view.get(port) is None:
                findings.error(f"{title}: {port} has no constrained path on the view")
            if signoff.get(port) is None:
                findings.error(f"{title}: {port} has no constrained path in sign-off's timing")
        both = [port for port in ports if view.get(port) is not None and signoff.get(port) is not None]
        if not both:
            findings.error(f"{title}: no port of {group} is timed on both sides")
            continue
        differences = {port: view[port] - signoff[port] for port in both}
        for port in sorted(both):
            table.append(f"{title}\t{port}\t{view[port]:.1f}\t{signoff[port]:.1f}\t{differences[port]:+.1f}\t{tolerance:.1f}\t{far_ends[port]}")
            if abs(differences[port]) > tolerance:
                findings.error(f"{title}: {port} {view[port]:.1f} ps on the view, {signoff[port]:.1f} ps in sign-off's timing "
                               f"({differences[port]:+.1f}, tolerance {tolerance:.1f})")
            if view[port] < 0:
                findings.error(f"{title}: {port} misses on the view by {-view[port]:.1f} ps")
        findings.line(f"  {group:16} {len(ports):5d} {min(view[port] for port in both):11.1f} "
                      f"{min(signoff[port] for port in both):15.1f} {min(differences.values()):+16.1f} "
                      f"{max(differences.values()):+7.1f} {tolerance:10.1f}")


def extraction_hash(path):
    # The header's date is the time of the run, not part of the extraction
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for number, row in enumerate(stream):
            if number < 20 and row.startswith(b"*DATE "):
                row = b'*DATE ""\n'
            hasher.update(row)
    return hasher.hexdigest()


def check_timing(args, limits, constrained, findings):
    findings.section("timing on the hand-off views against sign-off")
    if constrained is None:
        findings.error("no constraints to time with")
        return
    constraints, budgets = constrained
    if not budgets:
        findings.error("no port with a budget")
        return
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        findings.error(f"missing: {report_path}")
        return
    report = json.loads(read_text(report_path))
    layouts = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    if file_hash(args.def_file) not in layouts:
        findings.error(f"sign-off in {args.signoff} did not run on the routed DEF {args.def_file}")

    # The hand-off SPEF against sign-off's slow extraction
    handoff_spef = os.path.join(args.handoff, f"{args.design}.spef")
    signoff_spef = os.path.join(args.signoff, "parasitics", "SS.spef")
    for path in (handoff_spef, signoff_spef):
        if not os.path.isfile(path):
            findings.error(f"missing: {path}")
            return
    if extraction_hash(handoff_spef) != extraction_hash(signoff_spef):
        findings.error(f"the hand-off SPEF is not sign-off's extraction {signoff_spef}")
    else:
        findings.line("the hand-off SPEF is sign-off's SS extraction, the header's date aside")

    # Liberty pins against the LEF's and the budgets
    slow_liberty = os.path.join(args.handoff, f"{args.design}_SS.lib")
    if not os.path.isfile(slow_liberty):
        findings.error(f"missing: {slow_liberty}")
        return
    pins = liberty_pins(slow_liberty)
    for corner in ("SS", "FF"):
        path = os.path.join(args.handoff, f"{args.design}_{corner}.lib")
        if os.path.isfile(path) and liberty_pins(path) != pins:
            findings.error(f"{os.path.basename(path)} has other pins than the SS view")
    for port, budget in budgets.items():
        if pins.get(port) != budget["direction"]:
            findings.error(f"port {port}: {pins.get(port, 'no pin')} in the view, {budget['direction']} in the constraints")
    for port in sorted(pins):
        in_group = any(fnmatch.fnmatchcase(port, group) for group in PORT_GROUPS)
        if in_group and port not in budgets and port not in constraints["clocks"] and port not in constraints["bounded"]:
            findings.error(f"port {port} has no budget in the hand-off constraints")
    if args.lef_pins is not None:
        signal_pins = {name: pin["direction"].lower() for name, pin in args.lef_pins.items() if pin["use"].upper() == "SIGNAL"}
        if signal_pins != pins:
            differ = sorted(set(signal_pins.items()) ^ set(pins.items()))
            findings.error(f"the view's pins differ from the LEF's signal pins: {differ[:6]}")
        supply_pins = {name: pin["use"].upper() for name, pin in args.lef_pins.items() if pin["use"].upper() != "SIGNAL"}
        liberty_supplies = dict(re.findall(r'pg_pin\("([^"]+)"\)\s*\{\s*pg_type\s*:\s*primary_(\w+)',
                                           read_text(slow_liberty)))
        if {name: kind.upper() for name, kind in liberty_supplies.items()} != supply_pins:
            findings.error(f"the view's supply pins {liberty_supplies} differ from the LEF's {supply_pins}")

    table = []
    for corner, path_delay, title in (("SS", "max", "setup SS"), ("FF", "min", "hold FF")):
        shutil.rmtree(os.path.join(args.work, corner), ignore_errors=True)
        timed = time_signoff(args, corner, path_delay, budgets, findings)
        if timed is None:
            continue
        signoff, far_ends, found, signoff_log = timed
        references = {}
        for clock in sorted({budget["clock"] for budget in budgets.values()}):
            if clock not in found:
                findings.error(f"{title}: sign-off's constraints give the budgets of {clock} no reference register")
                continue
            pin, arrival = found[clock]
            references[clock] = arrival
            findings.line(f"{title}: budgets of {clock} count from {pin}, clock arrival {arrival:.1f} ps")
        if len(references) != len({budget["clock"] for budget in budgets.values()}):
            continue
        timed = time_view(args, corner, path_delay, budgets, constraints, limits, references, findings)
        if timed is None:
            continue
        view, _, _, view_log = timed
        findings.line(f"{title}: sign-off's layout timed in {os.path.relpath(signoff_log, args.work)}, "
                      f"the view in {os.path.relpath(view_log, args.work)}")
        compare_slacks(title, budgets, view, signoff, far_ends, MODEL_ALLOWANCE_PS, findings, table)
    with open(os.path.join(args.work, "port_slacks.tsv"), "w") as stream:
        stream.write("check\tport\tview_ps\tsignoff_ps\tdifference_ps\ttolerance_ps\tsignoff_far_end\n")
        stream.write("\n".join(table) + "\n")


def main():
    global CLOCKS, PORT_GROUPS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="cpr_top")
    parser.add_argument("--handoff", required=True, help="hand-off folder with the LEF, Liberty, SDC and manifest")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the same layout, with report.json")
    parser.add_argument("--limits", required=True, nargs="+",
                        help="the level's limits file, and the configuration that holds its port budgets if they stand apart")
    parser.add_argument("--clocks", nargs="+", default=["clk", "rp_clk"], help="clocks that the constraints must create")
    parser.add_argument("--port-groups", nargs="+", default=PORT_GROUPS, help="port patterns whose budgets are compared")
    parser.add_argument("--work", required=True, help="folder for the timing runs and the report")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--sta", default="sta", help="timer of the view")
    parser.add_argument("--openroad", default="openroad", help="timer of sign-off's layout, which sign-off ran")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    # The timer runs in the work folder, so every path is made absolute
    for name in ("handoff", "def_file", "signoff", "work", "platform_dir"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    os.makedirs(args.work, exist_ok=True)
    CLOCKS = args.clocks
    PORT_GROUPS = args.port_groups

    # Clock and port entries of every file, in the order given
    limits = {"timing": {"clock": [], "port": []}}
    for path in args.limits:
        with open(path, "rb") as stream:
            timing = tomllib.load(stream).get("timing", {})
        for key in ("clock", "port"):
            limits["timing"][key].extend(timing.get(key, []))

    findings = Findings()
    check_manifest(args.handoff, args.design, findings)
    lef = check_lef(os.path.join(args.handoff, f"{args.design}.lef"), args.def_file, args.design, findings)
    args.lef_pins = lef["pins"] if lef else None
    constrained = check_constraints(os.path.join(args.handoff, f"{args.design}.func.sdc"), limits, findings)
    check_timing(args, limits, constrained, findings)

    with open(os.path.join(args.work, "report.txt"), "w") as stream:
        findings.write(stream, error_limit=100000)
    findings.write(sys.stdout)
    verdict = "FAIL" if findings.failed() else "PASS"
    print(f"HANDOFF CHECK {verdict}: {args.handoff}")
    return 1 if findings.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
