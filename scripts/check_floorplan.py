#!/usr/bin/env python3
"""Holds a placed level and its layout settings to the floorplan and scan
targets of the Moonwort-CPR specification (Floorplan; Clocks, resets and
modes) and of the Moonwort-CPR interface (Top ports; Partition ports)."""

import argparse
import fnmatch
import re
import sys

TARGETS = {
    "cpr_part": {
        "utilization_pct": 52.0,
        "utilization_tolerance_pct": 2.0,
        "top_layer": "M6",
        # Rows stay this far from a register file so that its pin edge can be reached
        "keep_out_um": 2.0,
        "pin_edges": {
            "north": ["clk", "rst_n", "in_*", "mst_*", "cf_*", "scan_*"],
            "west": ["nbw_*"],
            "east": ["nbe_*"],
            "south": ["out_*"],
        },
        "north_half": ["nbw_*", "nbe_*"],
        "middle": ["clk", "rst_n"],
        "middle_tolerance": 0.05,
        "level_with": [("nbe_out", "nbw_in"), ("nbe_in", "nbw_out")],
        "macro_edges": ["west", "east"],
        "macro_band": 2.0 / 3.0,
        "plain_flops": [],
        # Chain k runs from scan_in[k] to scan_out[k], lengths within one flop
        "scan_chains": 8,
        "chain_spread": 1,
        "sync_first_stages": ["*sync*.stage1*"],
    },
    "cpr_top": {
        "aspect": 3.0,
        "aspect_tolerance": 0.005,
        "top_layer": "M7",
        "partition": "cpr_part",
        "partitions": 4,
        "partition_orientation": "N",
        "channel_max_um": 12.0,
        "strip_max_um": 12.0,
        # Both memories are mirrored (MY), which puts their pins on the east edge
        "macro_orientations": {"fakeram7_256x32": "FN", "fakeram7_128x64": "FN"},
        "pin_edges": {
            "north": ["clk", "rst_n", "eq_*"],
            "south": ["dm_*"],
            "west": ["slx_*"],
            "east": ["rp_*", "scan_*"],
        },
        "middle": ["clk", "rst_n"],
        "middle_tolerance": 0.05,
        # Bits 32c to 32c + 31 of these buses lie over or under partition c
        "carrier_buses": ["eq_data", "dm_data"],
        "carrier_width": 32,
        # The reset synchronizers, which have an asynchronous reset and no scan twin
        "plain_flops": ["u_reset.u_sync.stage*", "u_port_front.u_reset_sync.stage*"],
        "plain_flop_count": 4,
    },
}

# DEF orientations that mirror the x axis of a cell
X_MIRRORED = {"FN", "S"}


def read_lef(paths):
    layers, masters, sites = [], {}, {}
    for path in paths:
        master = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site is not None:
                sites[site] = float(words[3])
                site = None
            elif words[0] == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and words[1] == "ROUTING" and master is None:
                layers.append(layer)
            elif words[0] == "MACRO":
                master = {"name": words[1], "pins_x": [], "class": ""}
                masters[words[1]] = master
            elif master is not None and words[0] == "CLASS":
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["width"], master["height"] = float(words[1]), float(words[3])
            elif master is not None and words[0] == "PIN":
                pin = words[1]
            elif master is not None and words[0] == "USE" and pin is not None:
                if words[1] in ("POWER", "GROUND"):
                    pin = None
            elif master is not None and words[0] == "RECT" and pin is not None:
                master["pins_x"].append((float(words[1]) + float(words[3])) / 2)
                pin = None
            elif master is not None and words[0] == "END" and len(words) == 2 and words[1] == master["name"]:
                master = None
    return layers, masters, sites


def read_def(path, sites):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + int(count_x) * float(step_x) / units, y + int(count_y) * sites[site]))

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        name = name.replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            components.append((name, master, place.group(1), float(place.group(2)) / units,
                               float(place.group(3)) / units, place.group(4)))
        else:
            components.append((name, master, "UNPLACED", None, None, None))

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            pins[name] = ("supply", layer.group(1) if layer else None, None, None, 0)
        elif place:
            reach = max(abs(float(v)) for v in layer.groups()[1:]) / units
            pins[name] = ("signal", layer.group(1), float(place.group(2)) / units, float(place.group(3)) / units, reach)
        else:
            pins[name] = ("signal", None, None, None, 0)

    # Signal wires only: the supply straps above the top signal layer are allowed
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets.group(1))) if nets else set()
    return die, rows, components, pins, wire_layers


def read_connections(path):
    """Pins of each signal net, as (instance, pin) pairs, PIN for a port."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    connections = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name, rest = entry.split(None, 1)
        head = rest.split(" + ", 1)[0]
        connections[name.replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                               for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return connections


def check_common(target, settings, layers, pins, wire_layers, die, judge):
    # Routing layers of the signals
    top = target["top_layer"]
    allowed = layers[: layers.index(top) + 1]
    setting = settings.get("MAX_ROUTING_LAYER", "")
    judge("routing layer setting", setting in allowed, f"MAX_ROUTING_LAYER {setting}, top {top}")
    used_layers = wire_layers | {pin[1] for pin in pins.values() if pin[0] == "signal" and pin[1]}
    above = sorted(layer for layer in used_layers if layer not in allowed)
    judge("signal layers in use", not above,
          f"{', '.join(sorted(used_layers))}" + (f"; above {top}: {above}" if above else ""))

    # Pins by edge
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    wrong = []
    for name, (kind, layer, x, y, reach) in pins.items():
        if kind == "supply":
            continue
        port = re.sub(r"\[\d+\]$", "", name.replace("\\", ""))
        edge = next((edge for edge, patterns in target["pin_edges"].items()
                     if any(fnmatch.fnmatch(port, pattern) for pattern in patterns)), None)
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        at = {"north": abs(y - die[3]), "south": abs(y - die[1]), "west": abs(x - die[0]), "east": abs(x - die[2])}
        if edge is None or at[edge] > reach + 0.001:
            wrong.append(f"{name} not on the {edge} edge")
        if any(fnmatch.fnmatch(port, pattern) for pattern in target.get("north_half", [])) and y < middle_y:
            wrong.append(f"{name} in the south half")
        if port in target["middle"] and abs(x - middle_x) > target["middle_tolerance"] * (die[2] - die[0]):
            wrong.append(f"{name} {abs(x - middle_x):.1f} um from the middle")
    judge("pin edges", not wrong, f"{len(pins)} pins" + ("; " + ", ".join(wrong[:8]) if wrong else ""))


def check_scan(target, components, listed, synthesized, judge):
    flops = [c for c in components if re.match(r"(DFF|DHL|DLL|SDF)", c[1])]
    plain = sorted(c[0] for c in flops if not c[1].startswith("SDF"))
    scan = len(flops) - len(plain)
    patterns = target["plain_flops"]
    problems = []
    if plain != sorted(listed):
        problems.append(f"plain flops differ from the scan swap's list ({len(listed)} listed)")
    stray = [name for name in plain if not any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
    if stray:
        problems.append("not allowed plain: " + ", ".join(stray[:8]))
    if len(plain) != target.get("plain_flop_count", 0):
        problems.append(f"{len(plain)} plain, target {target.get('plain_flop_count', 0)}")
    if len(flops) != synthesized:
        problems.append(f"{len(flops)} flops placed")
    judge("scan flops", not problems,
          f"{scan} scan flops, {len(plain)} plain, {synthesized} flops synthesized"
          + ("; " + "; ".join(problems) if problems else ""))


def check_chains(target, components, connections, judge):
    """Traces each chain from scan_in[k] to scan_out[k] through buffers,
    inverters and the scan flops' SI and QN pins."""
    masters = {name: master for name, master, *_ in components}
    loads = {}
    driven = {}
    ports = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            master = masters.get(inst, "")
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    ports.setdefault(net, []).append(pin)
            elif (master.startswith("SDF") and pin == "QN") or (re.match(r"(BUF|INV)", master) and pin == "Y"):
                driven.setdefault(inst, []).append(net)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def follow(net, inverted, seen):
        """The SI pins and scan outputs that a net reaches through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            master = masters.get(inst, "")
            if master.startswith("SDF") and pin == "SI":
                found.append((inst, inverted))
            elif re.match(r"(BUF|INV)", master) and pin == "A" and inst not in seen:
                seen.add(inst)
                for next_net in driven.get(inst, []):
                    found += follow(next_net, inverted ^ master.startswith("INV"), seen)
        return found + [(port, inverted) for port in ports.get(net, [])]

    scan_flops = {name for name, master, *_ in components if master.startswith("SDF")}
    chained = {}
    lengths = {}
    problems = []
    for chain in range(target["scan_chains"]):
        start = f"scan_in[{chain}]"
        if start not in connections:
            problems.append(f"no port {start}")
            continue
        net, inverted, length, seen = start, 0, 0, set()
        while True:
            reached = follow(net, inverted, seen)
            if len(reached) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops ({len(reached)} ends)")
                break
            end, inverted = reached[0]
            if end.startswith("scan_out"):
                if end != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {end}")
                elif length and any(fnmatch.fnmatch(last, pattern) for pattern in target["sync_first_stages"]):
                    problems.append(f"chain {chain} ends on the synchronizer stage {last}")
                lengths[chain] = (length, inverted)
                break
            if end in chained:
                problems.append(f"{end} on chains {chained[end]} and {chain}")
                break
            chained[end] = chain
            length += 1
            last = end
            inverted ^= 1
            net = next(iter(driven.get(end, [])), None)
            if net is None:
                problems.append(f"chain {chain} stops at {end}, whose QN is open")
                break
    missing = len(scan_flops - set(chained))
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    judge("scan chains", not problems and len(lengths) == target["scan_chains"],
          f"{len(lengths)} of {target['scan_chains']} chains traced, {len(chained)} of {len(scan_flops)} scan flops"
          + ("; " + "; ".join(problems[:8]) if problems else ""))
    if lengths:
        spread = max(length for length, _ in lengths.values()) - min(length for length, _ in lengths.values())
        judge("chain lengths", spread <= target["chain_spread"],
              ", ".join(f"{chain}: {length}{' inverted' if inverted else ''}"
                        for chain, (length, inverted) in sorted(lengths.items()))
              + f"; spread {spread}, at most {target['chain_spread']}")


def check_partition(target, settings, masters, rows, components, pins, floorplan, sites, judge):
    # Core and utilization at the start of placement
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    _, _, start_components, _, _ = read_def(floorplan, sites)
    used = sum(masters[master]["width"] * masters[master]["height"] for _, master, *_ in start_components)
    utilization = 100.0 * used / core_area
    low = target["utilization_pct"] - target["utilization_tolerance_pct"]
    high = target["utilization_pct"] + target["utilization_tolerance_pct"]
    judge("utilization", low <= utilization <= high,
          f"{utilization:.1f}% of {core_area:.0f} um2 at the start of placement, target {low:g} to {high:g}%")

    unlevel = []
    for outer, inner in target["level_with"]:
        for name, (_, _, _, y, _) in pins.items():
            bit = re.match(re.escape(outer) + r"\[(\d+)\]$", name)
            if not bit:
                continue
            twin = pins.get(f"{inner}[{bit.group(1)}]")
            if twin is None or twin[3] is None or abs(twin[3] - y) > 0.001:
                unlevel.append(f"{name}")
    judge("link pins level", not unlevel,
          "each " + " and ".join(f"{a}[i] level with {b}[i]" for a, b in target["level_with"])
          + (f"; not: {', '.join(unlevel[:8])}" if unlevel else ""))

    # Macros: flush with a side edge, in the south band, pins toward the logic
    macros = [c for c in components if masters.get(c[1], {}).get("class") == "BLOCK"]
    band_top = core[1] + target["macro_band"] * (core[3] - core[1])
    keep_out = target["keep_out_um"]
    for name, master, status, x, y, orientation in macros:
        lef = masters[master]
        if x is None:
            judge(f"macro {name}", False, "unplaced")
            continue
        width, height = lef["width"], lef["height"]
        if orientation in ("E", "W", "FE", "FW"):
            judge(f"macro {name}", False, f"turned ({orientation})")
            continue
        problems = []
        edge = "west" if abs(x - core[0]) < 0.001 else "east" if abs(x + width - core[2]) < 0.001 else None
        if edge not in target["macro_edges"]:
            problems.append("not flush with the west or east edge")
        if y + height > band_top + 0.001 or y < core[1] - 0.001:
            problems.append(f"outside the south band (top {y + height:.2f} um, band to {band_top:.2f} um)")
        pins_x = sum(lef["pins_x"]) / len(lef["pins_x"])
        if orientation in X_MIRRORED:
            pins_x = width - pins_x
        facing = "east" if pins_x > width / 2 else "west"
        if edge and facing == edge:
            problems.append(f"pins face the {edge} edge ({orientation})")
        if status != "FIXED":
            problems.append(f"{status}, not fixed")
        halo = (x - keep_out, y - keep_out, x + width + keep_out, y + height + keep_out)
        crossing = [row for row in rows if row[0] < halo[2] - 0.001 and halo[0] < row[2] - 0.001
                    and row[1] < halo[3] - 0.001 and halo[1] < row[3] - 0.001]
        if crossing:
            problems.append(f"{len(crossing)} rows inside its {keep_out:g} um keep-out")
        judge(f"macro {name}", not problems,
              f"{edge or '-'} edge, {orientation}, y {y:.2f} to {y + height:.2f} um" + ("; " + "; ".join(problems) if problems else ""))
    halo_settings = [float(settings.get(key, 0)) for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")]
    judge("keep-out setting", min(halo_settings) >= keep_out,
          f"MACRO_ROWS_HALO_X and _Y {halo_settings}, target {keep_out:g} um")


def check_top(target, masters, components, pins, die, judge):
    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    judge("outline", abs(aspect / target["aspect"] - 1) <= target["aspect_tolerance"],
          f"{width:.3f} x {height:.3f} um, {aspect:.4f}:1, target {target['aspect']:g}:1 "
          f"within {100 * target['aspect_tolerance']:g}%")

    # Partitions in a row in carrier order, channels and south strip
    parts = {}
    for name, master, status, x, y, orientation in components:
        if master == target["partition"]:
            carrier = re.fullmatch(r"u_part(\d+)", name)
            parts[int(carrier.group(1)) if carrier else name] = (name, status, x, y, orientation)
    lef = masters[target["partition"]]
    problems = []
    carriers = sorted(key for key in parts if isinstance(key, int))
    if carriers != list(range(target["partitions"])) or len(parts) != target["partitions"]:
        problems.append(f"partitions found: {sorted(str(key) for key in parts)}")
    placed = [parts[c] for c in carriers if parts[c][2] is not None]
    if len(placed) != len(carriers):
        problems.append("a partition is unplaced")
    for name, status, x, y, orientation in placed:
        if orientation != target["partition_orientation"]:
            problems.append(f"{name} in {orientation}")
        if status != "FIXED":
            problems.append(f"{name} {status}, not fixed")
    if len({part[3] for part in placed}) > 1:
        problems.append("partitions not level: y " + ", ".join(f"{part[3]:.3f}" for part in placed))
    channels = [b[2] - (a[2] + lef["width"]) for a, b in zip(placed, placed[1:])]
    if any(channel <= 0 for channel in channels):
        problems.append("partitions overlap or are out of carrier order")
    judge("partition row", not problems,
          f"{len(placed)} partitions, west to east " + ", ".join(part[0] for part in placed)
          + ("; " + "; ".join(problems) if problems else ""))
    judge("channels", bool(channels) and max(channels) <= target["channel_max_um"],
          "widths " + ", ".join(f"{channel:.3f}" for channel in channels) + f" um, at most {target['channel_max_um']:g}")
    strip = min(part[3] for part in placed) - die[1] if placed else float("inf")
    judge("south strip", strip <= target["strip_max_um"], f"{strip:.3f} um, at most {target['strip_max_um']:g}")

    # Memories: orientation and place in the north band
    band_bottom = max(part[3] for part in placed) + lef["height"] if placed else die[3]
    for name, master, status, x, y, orientation in components:
        if master not in target["macro_orientations"]:
            continue
        problems = []
        if orientation != target["macro_orientations"][master]:
            problems.append(f"target {target['macro_orientations'][master]}")
        if y is None or y < band_bottom - 0.001:
            problems.append(f"below the north band ({band_bottom:.2f} um)")
        if status != "FIXED":
            problems.append(f"{status}, not fixed")
        judge(f"memory {name}", not problems, f"{master} {orientation}" + ("; " + "; ".join(problems) if problems else ""))

    # Each carrier's bits over or under its partition
    outside = []
    spans = {c: (parts[c][2], parts[c][2] + lef["width"]) for c in carriers if parts[c][2] is not None}
    for name, (kind, _, x, _, _) in pins.items():
        bit = re.fullmatch(r"(\w+)\\?\[(\d+)\\?\]", name)
        if not bit or bit.group(1) not in target["carrier_buses"] or x is None:
            continue
        span = spans.get(int(bit.group(2)) // target["carrier_width"])
        if span is None or not span[0] - 0.001 <= x <= span[1] + 0.001:
            outside.append(name)
    judge("carrier pins", not outside,
          " and ".join(target["carrier_buses"]) + " beside their partitions"
          + (f"; not: {', '.join(outside[:8])}" if outside else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan, before placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE of a layout setting")
    parser.add_argument("--synthesized-flops", type=int, required=True)
    parser.add_argument("--plain-flops", required=True, help="flops that the scan swap left plain, one a line")
    args = parser.parse_args()

    if args.level not in TARGETS:
        print(f"FAIL no floorplan targets for {args.level}")
        return 2
    target = TARGETS[args.level]
    settings = dict(item.split("=", 1) for item in args.setting)
    layers, masters, sites = read_lef(args.lef)
    die, rows, components, pins, wire_layers = read_def(args.placed, sites)
    listed = [line.split()[0].replace("\\", "") for line in open(args.plain_flops) if line.strip()]
    results = []

    def judge(name, passed, detail):
        results.append((passed, name, detail))

    if args.level == "cpr_top":
        check_top(target, masters, components, pins, die, judge)
    else:
        check_partition(target, settings, masters, rows, components, pins, args.floorplan_def, sites, judge)
    check_common(target, settings, layers, pins, wire_layers, die, judge)
    check_scan(target, components, listed, args.synthesized_flops, judge)
    if "scan_chains" in target:
        check_chains(target, components, read_connections(args.placed), judge)

    failed = 0
    for passed, name, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    print(f"{len(results) - failed} of {len(results)} floorplan checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
