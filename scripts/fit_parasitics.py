#!/usr/bin/env python3
"""Net-by-net comparison of extractions of one routed layout, and the unit
resistance and capacitance of each routing layer and via fitted from the
DEF's wires to an extraction.

  compare: totals, per-net ratios and per-layer fits of each SPEF against a
           reference SPEF of the same DEF
  fit:     per-layer values fitted to the SPEFs of one or more layouts,
           printed as set_layer_rc and set_wire_rc lines
"""

import argparse
import math
import sys

import numpy as np


class ParseError(Exception):
    pass


def fail(path, number, line, why):
    raise ParseError(f"{path}:{number}: {why}: {line.strip()[:120]}")


def plain_name(name):
    return name.replace("\\", "")


# Technology LEF: the type of each layer and the cut layer and cut count of
# each fixed via. Blocks other than LAYER and VIA are passed over whole.
LEF_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "VIARULE", "SITE", "MACRO", "SPACING",
              "NONDEFAULTRULE", "NOISETABLE", "CORRECTIONTABLE", "ARRAY", "BEGINEXT"}
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID",
                  "CLEARANCEMEASURE", "USEMINSPACING", "NAMESCASESENSITIVE",
                  "FIXEDMASK", "MAXVIASTACK"}


def read_lef(path):
    layer_types = {}
    vias = {}
    block = None
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if block is None:
                if words[0] == "LAYER":
                    block, name = "LAYER", words[1]
                elif words[0] == "VIA":
                    block, name = "VIA", words[1]
                    vias[name] = {"cut": None, "cuts": 0}
                    current_layer = None
                elif words[0] in LEF_BLOCKS:
                    block = words[0]
                    name = words[1] if len(words) > 1 and words[0] not in ("UNITS", "PROPERTYDEFINITIONS",
                                                                         "SPACING", "BEGINEXT") else words[0]
                elif words[0] in LEF_STATEMENTS:
                    pass
                elif words[:2] == ["END", "LIBRARY"]:
                    break
                else:
                    fail(path, number, line, "unknown LEF statement")
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if block == "VIA" and vias[name]["cut"] is None:
                    fail(path, number, line, f"via {name} has no cut layer")
                block = name = None
            elif block == "LAYER":
                if words[0] == "TYPE":
                    layer_types[name] = words[1]
            elif block == "VIA":
                if words[0] == "LAYER":
                    current_layer = words[1]
                    if current_layer not in layer_types:
                        fail(path, number, line, "via layer before its LAYER definition")
                    if layer_types[current_layer] == "CUT":
                        vias[name]["cut"] = current_layer
                elif words[0] in ("RECT", "POLYGON"):
                    if current_layer is None:
                        fail(path, number, line, "via shape before its layer")
                    if layer_types[current_layer] == "CUT":
                        vias[name]["cuts"] += 1
                elif words[0] in ("RESISTANCE", "DEFAULT", "Default", "PROPERTY"):
                    pass
                else:
                    fail(path, number, line, "unknown statement in a via")
    if block is not None:
        raise ParseError(f"{path}: file ends inside {block} {name}")
    if not vias:
        raise ParseError(f"{path}: no fixed vias (give the technology LEF)")
    return layer_types, vias


# DEF: per signal net, the routed length on each layer and the vias on each
# cut layer. Sections other than VIAS, NONDEFAULTRULES and NETS are passed
# over whole.
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES",
                "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES",
                "COMPONENTMASKSHIFT", "SLOTS", "BEGINEXT", "VIAS", "NONDEFAULTRULES", "NETS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}


class NetWire:
    def __init__(self, use, rule):
        self.use = use
        self.rule = rule
        self.length = {}
        self.vias = {}


class NumberedLines:
    """Lines of a file with their numbers, shared by the readers of its
    sections."""

    def __init__(self, handle):
        self.handle = handle
        self.number = 0

    def __iter__(self):
        return self

    def __next__(self):
        line = next(self.handle)
        self.number += 1
        return self.number, line


def statements(path, lines):
    """Statements of a DEF section up to its END line, each with the number
    of its first line."""
    text = []
    start = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not text:
            return
        if start is None:
            start = number
        text.append(line)
        if line.rstrip().endswith(";"):
            yield start, " ".join(text)
            text = []
            start = None
    raise ParseError(f"{path}: file ends inside a section")


def point(words, at, last, path, number, text):
    if words[at] != "(":
        fail(path, number, text, f"expected '(' at word {at}")
    close = words.index(")", at)
    values = words[at + 1:close]
    if len(values) not in (2, 3):
        fail(path, number, text, "a point has two coordinates and an optional extension")
    try:
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
    except (ValueError, TypeError):
        fail(path, number, text, "bad point")
    if x is None or y is None:
        fail(path, number, text, "'*' without a point before it")
    return (x, y), close + 1


def read_routing(net, words, at, path, number, text, layer_types, via_cuts):
    """Routing of one net from words[at] on: ROUTED or NEW segments."""
    while at < len(words):
        keyword = words[at]
        if keyword not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            return at
        layer = words[at + 1]
        if layer_types.get(layer) != "ROUTING":
            fail(path, number, text, f"wire on {layer}, not a routing layer")
        at += 2
        last = (None, None)
        have_point = False
        while at < len(words) and words[at] not in ("NEW", "+", ";"):
            word = words[at]
            if word == "TAPER":
                at += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                at += 2
            elif word == "(":
                position, at = point(words, at, last, path, number, text)
                if have_point:
                    span = abs(position[0] - last[0]) + abs(position[1] - last[1])
                    net.length[layer] = net.length.get(layer, 0) + span
                last = position
                have_point = True
            elif word == "RECT":
                if words[at + 1] != "(" or words[at + 6] != ")":
                    fail(path, number, text, "RECT takes four numbers")
                at += 7
            elif word == "VIRTUAL":
                position, at = point(words, at + 1, last, path, number, text)
                last = position
            elif word in via_cuts:
                cut = via_cuts[word][0]
                net.vias[cut] = net.vias.get(cut, 0) + 1
                at += 1
                if at < len(words) and words[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    at += 1
            else:
                fail(path, number, text, f"unknown word '{word}' in a route")
        if not have_point:
            fail(path, number, text, "a route without a point")
    return at


def read_via(text, via_cuts, layer_types, path, start):
    parts = text.split()
    if parts[0] != "-":
        fail(path, start, text, "a via starts with '-'")
    if "LAYERS" in parts:
        at = parts.index("LAYERS")
        cut = parts[at + 2]
        rows, columns = 1, 1
        if "ROWCOL" in parts:
            at = parts.index("ROWCOL")
            rows, columns = int(parts[at + 1]), int(parts[at + 2])
        via_cuts[parts[1]] = (cut, rows * columns)
    else:
        cuts = [parts[i + 1] for i, word in enumerate(parts)
                if word == "RECT" and layer_types.get(parts[i + 1]) == "CUT"]
        if not cuts or len(set(cuts)) != 1:
            fail(path, start, text, "a via needs shapes on exactly one cut layer")
        via_cuts[parts[1]] = (cuts[0], len(cuts))
    if layer_types.get(via_cuts[parts[1]][0]) != "CUT":
        fail(path, start, text, "the via's middle layer is not a cut layer")


def read_net(text, rules, via_cuts, layer_types, path, start):
    parts = text.replace("(", " ( ").replace(")", " ) ").split()
    if parts[0] != "-":
        fail(path, start, text, "a net starts with '-'")
    name = plain_name(parts[1])
    at = 2
    while parts[at] == "(":
        at = parts.index(")", at) + 1
    net = NetWire("SIGNAL", None)
    while parts[at] != ";":
        if parts[at] != "+":
            fail(path, start, text, f"expected '+' at '{parts[at]}'")
        option = parts[at + 1]
        if option == "USE":
            net.use = parts[at + 2]
            at += 3
        elif option == "NONDEFAULTRULE":
            if parts[at + 2] not in rules:
                fail(path, start, text, "unknown non-default rule")
            net.rule = parts[at + 2]
            at += 3
        elif option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            at = read_routing(net, parts, at + 1, path, start, text, layer_types, via_cuts)
        elif option in ("SOURCE", "WEIGHT", "PATTERN"):
            at += 3
        else:
            fail(path, start, text, f"unknown net option '{option}'")
    return name, net


def read_def(path, layer_types, lef_vias):
    via_cuts = {name: (via["cut"], via["cuts"]) for name, via in lef_vias.items()}
    rules = set()
    nets = {}
    units = None
    with open(path) as handle:
        lines = NumberedLines(handle)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "UNITS":
                if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
                    fail(path, number, line, "UNITS DISTANCE MICRONS expected")
                units = number_of(words[3], path, number, line)
            elif keyword in DEF_STATEMENTS:
                pass
            elif keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                break
            elif keyword in ("VIAS", "NONDEFAULTRULES", "NETS"):
                for start, text in statements(path, lines):
                    try:
                        if keyword == "VIAS":
                            read_via(text, via_cuts, layer_types, path, start)
                        elif keyword == "NONDEFAULTRULES":
                            parts = text.split()
                            if parts[0] == "-":
                                rules.add(parts[1])
                        else:
                            name, net = read_net(text, rules, via_cuts, layer_types, path, start)
                            nets[name] = net
                    except (IndexError, ValueError):
                        fail(path, start, text, "statement cut short or malformed")
            elif keyword in DEF_SECTIONS:
                for _ in statements(path, lines):
                    pass
            else:
                fail(path, number, line, "unknown DEF statement")
    if units is None:
        raise ParseError(f"{path}: no UNITS")
    if not nets:
        raise ParseError(f"{path}: no NETS")
    for net in nets.values():
        net.length = {layer: value / units for layer, value in net.length.items()}
    return nets


# SPEF: per net, total, ground and coupling capacitance in fF and the sum of
# its resistors in ohms
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
UNIT_SCALE = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


class NetParasitics:
    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = 0


def number_of(word, path, number, line):
    try:
        value = float(word)
    except ValueError:
        fail(path, number, line, f"'{word}' is not a number")
    if not math.isfinite(value):
        fail(path, number, line, f"'{word}' is not a finite number")
    return value


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    cap_scale = res_scale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword in SPEF_HEADER:
                continue
            if keyword in ("*C_UNIT", "*R_UNIT"):
                if len(words) != 3 or words[2] not in UNIT_SCALE:
                    fail(path, number, line, "unknown unit")
                scale = number_of(words[1], path, number, line) * UNIT_SCALE[words[2]]
                if keyword == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
            elif keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif keyword == "*D_NET":
                if len(words) != 3 or cap_scale is None or res_scale is None:
                    fail(path, number, line, "a net needs its name, its capacitance and the units before it")
                name = plain_name(names.get(words[1], words[1]))
                if name in nets:
                    fail(path, number, line, "net written twice")
                net = NetParasitics(number_of(words[2], path, number, line) * cap_scale)
                nets[name] = net
                section = "*D_NET"
            elif keyword in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    fail(path, number, line, f"{keyword} outside a net")
                section = keyword
            elif keyword == "*END":
                if net is None:
                    fail(path, number, line, "*END outside a net")
                net = None
                section = None
            elif section == "*NAME_MAP" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                pass
            elif section == "*CONN" and keyword in ("*P", "*I", "*N"):
                pass
            elif section == "*CAP" and len(words) in (3, 4):
                value = number_of(words[-1], path, number, line) * cap_scale
                if len(words) == 3:
                    net.ground += value
                else:
                    net.coupling += value
            elif section == "*RES" and len(words) == 4:
                net.resistance += number_of(words[3], path, number, line) * res_scale
                net.resistors += 1
            else:
                fail(path, number, line, "line not understood")
    if net is not None:
        raise ParseError(f"{path}: file ends inside a net")
    if not nets:
        raise ParseError(f"{path}: no nets")
    return nets


# Least-squares fits of the unit values, with no constant term, as the
# layout tool's estimates have none. A layer or via with under min_length
# um of wire or min_vias cuts over all nets is left out and reported so.
def fit_units(rows, columns, values):
    matrix = np.array([[row.get(column, 0.0) for column in columns] for row in rows])
    target = np.array(values)
    if not np.any(target):
        raise ValueError("every net reads zero in the SPEF")
    solution, _, rank, _ = np.linalg.lstsq(matrix, target, rcond=None)
    if rank < len(columns):
        raise ValueError(f"the fit is singular over {columns}")
    predicted = matrix @ solution
    residual = target - predicted
    spread = float(np.sqrt(np.mean(residual ** 2)))
    share = float(1 - np.sum(residual ** 2) / np.sum((target - target.mean()) ** 2))
    return dict(zip(columns, solution)), spread, share


def fitted_columns(nets, wires, kind, min_length, min_vias):
    metal, cuts = {}, {}
    for name in nets:
        for layer, value in wires[name].length.items():
            metal[layer] = metal.get(layer, 0.0) + value
        for cut, count in wires[name].vias.items():
            cuts[cut] = cuts.get(cut, 0) + count
    columns = sorted(layer for layer, value in metal.items() if value >= min_length)
    skipped = sorted(layer for layer, value in metal.items() if value < min_length)
    if kind == "resistance":
        columns += sorted(cut for cut, count in cuts.items() if count >= min_vias)
        skipped += sorted(cut for cut, count in cuts.items() if count < min_vias)
    return columns, skipped, metal, cuts


def fit_nets(names, wires, spef, kind, min_length, min_vias):
    columns, skipped, metal, cuts = fitted_columns(names, wires, kind, min_length, min_vias)
    rows, values = [], []
    for name in names:
        row = dict(wires[name].length)
        if kind == "resistance":
            row.update(wires[name].vias)
            values.append(spef[name].resistance)
        else:
            values.append(spef[name].total)
        rows.append(row)
    units, spread, share = fit_units(rows, columns, values)
    return units, spread, share, skipped, metal, cuts


def fitting_nets(wires, spefs):
    """Signal nets on default rules that have wires and stand in every SPEF."""
    names = [name for name, wire in wires.items()
             if wire.use == "SIGNAL" and wire.rule is None and wire.length
             and all(name in spef for spef in spefs)]
    if not names:
        raise ValueError("no signal net stands in the DEF and in every SPEF")
    return names


def quantiles(values):
    ordered = sorted(values)

    def at(share):
        return ordered[min(len(ordered) - 1, int(share * len(ordered)))]
    return at(0.05), at(0.5), at(0.95), sum(values) / len(values)


def compare(arguments):
    layer_types, vias = read_lef(arguments.lef)
    wires = read_def(arguments.def_file, layer_types, vias)
    reference = read_spef(arguments.reference)
    others = []
    for item in arguments.spef:
        label, _, path = item.partition("=")
        if not path:
            raise ValueError(f"give a SPEF as LABEL=PATH, not '{item}'")
        others.append((label, read_spef(path)))
    out = sys.stdout
    print(f"DEF {arguments.def_file}: {len(wires)} nets; reference {arguments.reference}: {len(reference)} nets",
          file=out)

    # Totals over the nets that every file has
    common = [name for name in reference if all(name in spef for _, spef in others)]
    print(f"\nTotals over the {len(common)} nets in every SPEF (fF, ohm)", file=out)
    print(f"{'':12} {'total C':>10} {'ground C':>10} {'coupling C':>10} {'R':>12} {'C/ref':>7} {'R/ref':>7}",
          file=out)
    reference_c = sum(reference[name].total for name in common)
    reference_r = sum(reference[name].resistance for name in common)
    for label, spef in [("reference", reference)] + others:
        total = sum(spef[name].total for name in common)
        ground = sum(spef[name].ground for name in common)
        coupling = sum(spef[name].coupling for name in common)
        resistance = sum(spef[name].resistance for name in common)
        print(f"{label:12} {total:10.1f} {ground:10.1f} {coupling:10.1f} {resistance:12.0f} "
              f"{total / reference_c:7.3f} {resistance / reference_r:7.3f}", file=out)

    # Per-net ratios, nets of at least min_cap fF in the reference
    print(f"\nPer-net ratio to the reference, nets of {arguments.min_cap} fF or more "
          "(5%, median, 95%, mean)", file=out)
    for label, spef in others:
        names = [name for name in common if reference[name].total >= arguments.min_cap
                 and reference[name].resistance > 0 and spef[name].resistance > 0]
        c_ratio = quantiles([spef[name].total / reference[name].total for name in names])
        r_ratio = quantiles([spef[name].resistance / reference[name].resistance for name in names])
        print(f"{label:12} C {c_ratio[0]:.3f} {c_ratio[1]:.3f} {c_ratio[2]:.3f} {c_ratio[3]:.3f}   "
              f"R {r_ratio[0]:.3f} {r_ratio[1]:.3f} {r_ratio[2]:.3f} {r_ratio[3]:.3f}   ({len(names)} nets)",
              file=out)

    # Per-layer unit values of each extraction
    names = fitting_nets(wires, [reference] + [spef for _, spef in others])
    print(f"\nUnit values fitted over {len(names)} signal nets on default rules", file=out)
    for kind, unit in (("capacitance", "fF/um"), ("resistance", "ohm/um, ohm a via")):
        fits = [(label, fit_nets(names, wires, spef, kind, arguments.min_length, arguments.min_vias))
                for label, spef in [("reference", reference)] + others]
        metal, cuts = fits[0][1][4], fits[0][1][5]
        columns = sorted(fits[0][1][0])
        print(f"\n{kind} ({unit}); skipped for too little wire: {' '.join(fits[0][1][3]) or 'none'}", file=out)
        print(f"{'':6} {'wire um':>10} {'vias':>8} " + " ".join(f"{label:>11}" for label, _ in fits), file=out)
        for column in columns:
            print(f"{column:6} {metal.get(column, 0):10.0f} {cuts.get(column, 0):8d} "
                  + " ".join(f"{fit[0][column]:11.4f}" for _, fit in fits), file=out)
        print(f"{'rms':6} {'':10} {'':8} " + " ".join(f"{fit[1]:11.3f}" for _, fit in fits), file=out)
        print(f"{'R2':6} {'':10} {'':8} " + " ".join(f"{fit[2]:11.4f}" for _, fit in fits), file=out)

    # Named nets and the largest differences
    for label, spef in others:
        print(f"\n{label}: largest capacitance differences against the reference (fF)", file=out)
        ranked = sorted(common, key=lambda name: -abs(spef[name].total - reference[name].total))
        for name in ranked[:arguments.worst]:
            print(f"  {name:60} {spef[name].total:8.3f} {reference[name].total:8.3f} "
                  f"{spef[name].total - reference[name].total:+8.3f}", file=out)
    for name in arguments.nets:
        if name not in reference:
            raise ValueError(f"no net {name} in the reference")
        wire = wires.get(name)
        layers = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(wire.length.items())) if wire else "no wire"
        print(f"\nNet {name} ({layers} um)", file=out)
        for label, spef in [("reference", reference)] + others:
            net = spef.get(name)
            if net is None:
                print(f"  {label:12} missing", file=out)
            else:
                print(f"  {label:12} C {net.total:7.3f} fF (ground {net.ground:.3f}, coupling {net.coupling:.3f}), "
                      f"R {net.resistance:8.1f} ohm in {net.resistors} resistors", file=out)
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("net," + ",".join(f"{label}_c_ff,{label}_r_ohm" for label, _ in [("reference", 0)] + others)
                        + "\n")
            for name in common:
                table.write(name + "," + ",".join(f"{spef[name].total:.5f},{spef[name].resistance:.2f}"
                                                  for _, spef in [("reference", reference)] + others) + "\n")


def fit(arguments):
    layer_types, vias = read_lef(arguments.lef)
    all_wires, all_names, spef_by_key = {}, [], {}
    clock_metal = {}
    for def_path, spef_path in arguments.layout:
        wires = read_def(def_path, layer_types, vias)
        spef = read_spef(spef_path)
        for name in fitting_nets(wires, [spef]):
            key = f"{def_path}:{name}"
            all_wires[key] = wires[name]
            all_names.append(key)
            spef_by_key[key] = spef[name]
        for wire in wires.values():
            if wire.use == "CLOCK":
                for layer, value in wire.length.items():
                    clock_metal[layer] = clock_metal.get(layer, 0.0) + value
    results = {}
    for kind in ("capacitance", "resistance"):
        results[kind] = fit_nets(all_names, all_wires, spef_by_key, kind, arguments.min_length, arguments.min_vias)
    capacitance, resistance = results["capacitance"][0], results["resistance"][0]
    signal_metal = results["capacitance"][4]
    print(f"# Fitted over {len(all_names)} signal nets of {len(arguments.layout)} layouts, "
          f"rms {results['capacitance'][1]:.3f} fF and {results['resistance'][1]:.1f} ohm a net")
    skipped = sorted(set(results["capacitance"][3]) | set(results["resistance"][3]))
    if skipped:
        print(f"# Too little wire to fit: {' '.join(skipped)}")

    # Routing layers, in kohm and fF per um
    layers = sorted(column for column in capacitance if layer_types.get(column) == "ROUTING")
    for layer in layers:
        if capacitance[layer] <= 0 or resistance.get(layer, 0) <= 0:
            raise ValueError(f"{layer} fits to a value of zero or less")
        print(f"set_layer_rc -layer {layer} -resistance {resistance[layer] / 1e3:.4E} "
              f"-capacitance {capacitance[layer]:.4E}")

    # Wires of unknown layer take the mean over each kind's routed layers
    for kind, metal in (("signal", signal_metal), ("clock", clock_metal)):
        length = sum(metal.get(layer, 0.0) for layer in layers)
        if length <= 0:
            raise ValueError(f"no {kind} wire on the fitted layers")
        mean_r = sum(resistance[layer] * metal.get(layer, 0.0) for layer in layers) / length
        mean_c = sum(capacitance[layer] * metal.get(layer, 0.0) for layer in layers) / length
        print(f"set_wire_rc -{kind} -resistance {mean_r / 1e3:.4E} -capacitance {mean_c:.4E}")

    # Vias in ohm a cut, which include the metal that the cut lands on
    cuts = sorted(column for column in resistance if layer_types.get(column) == "CUT")
    print("# Fitted via resistance (ohm): " + " ".join(f"{cut} {resistance[cut]:.2f}" for cut in cuts))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--min-length", type=float, default=200.0, help="least wire on a layer to fit it, um")
    parser.add_argument("--min-vias", type=int, default=200, help="least vias on a cut layer to fit it")
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--def", dest="def_file", required=True)
    compare_parser.add_argument("--reference", required=True, help="SPEF that the others are held to")
    compare_parser.add_argument("--net", dest="nets", action="append", default=[], help="a net to print in full")
    compare_parser.add_argument("--min-cap", type=float, default=0.5, help="least reference fF for the ratios")
    compare_parser.add_argument("--worst", type=int, default=10, help="nets of largest difference to list")
    compare_parser.add_argument("--table", help="CSV of every net's C and R")
    compare_parser.add_argument("spef", nargs="+", help="LABEL=PATH of a SPEF of the same DEF")
    fit_parser = commands.add_parser("fit")
    fit_parser.add_argument("--layout", nargs=2, action="append", required=True, metavar=("DEF", "SPEF"))
    arguments = parser.parse_args()
    try:
        if arguments.command == "compare":
            compare(arguments)
        else:
            fit(arguments)
    except (ParseError, ValueError, OSError) as error:
        print(f"fit_parasitics: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
