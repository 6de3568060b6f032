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
        "own_chains": range(0, 8),
        "chain_clocks": {"clk": range(0, 8)},
        "chain_groups": [range(0, 8)],
        "chain_spread": 1,
        # The partition's reset arrives synchronized and it has one clock, so
        # it holds no synchronizer
        "sync_first_stages": [],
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
        # The pilot store faces west toward the estimator, and the coefficient
        # store is mirrored (MY) to face east toward the coefficient reload
        "macro_orientations": {"fakeram7_256x32": "N", "fakeram7_128x64": "FN"},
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
        "plain_flops": ["u_reset.u_sync.stage*", "u_port_front.u_reset_sync.stage*", "u_port_reset.stage*"],
        "plain_flop_count": 6,
        # Chain k of u_partn is chain 8n + k here. Chains 32 to 34 hold the
        # top's clk flops and 35 its rp_clk flops.
        "scan_chains": 36,
        "partition_chains": 8,
        "own_chains": range(32, 36),
        "chain_clocks": {"clk": range(0, 35), "rp_clk": range(35, 36)},
        "chain_groups": [range(0, 32), range(32, 35)],
        "chain_spread": 1,
        # Each pattern must match a flop, so that a renamed synchronizer is seen
        "sync_first_stages": ["u_reset.u_sync.stage1*", "u_port_front.u_reset_sync.stage1*", "u_port_reset.stage1*",
                              "u_port_core.u_request_sync.stage1*", "u_port_front.u_ack_sync.stage1*"],
    },
}

# DEF orientations that mirror the x axis of a cell
X_MIRRORED = {"FN", "S"}

# Cells with one input A and one output Y that a chain or a clock may pass.
# Hold buffers are among them, since hold repair may put them on the short
# scan hops.
PASS_CELLS = r"(BUF|HB\d|INV|CKINV)"
INVERTERS = r"(INV|CKINV)"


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
    # Spare flops are scan flops of their own, outside the synthesized count
    spares = [c for c in flops if c[0].startswith("spare_")]
    if any(not c[1].startswith("SDF") for c in spares):
        problems.append("a spare flop is not a scan flop")
    if len(flops) - len(spares) != synthesized:
        problems.append(f"{len(flops) - len(spares)} logic flops placed")
    judge("scan flops", not problems,
          f"{scan} scan flops ({len(spares)} spare), {len(plain)} plain, {synthesized} flops synthesized"
          + ("; " + "; ".join(problems) if problems else ""))


def read_listing(path):
    """Chains of a stitching listing: number to (length, inverted, flops)."""
    chains = {}
    flops = None
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) length (\d+) inverted ([01])", line.strip())
        if match:
            flops = []
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), flops)
        elif flops is not None and line.startswith(" "):
            flops.append(line.strip().replace("\\", ""))
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def span(chains):
    return f"chain {chains[0]}" if len(chains) == 1 else f"chains {chains[0]} to {chains[-1]}"


def check_chains(target, components, connections, listing, part_listing, judge):
    """Traces each chain from scan_in[k] to scan_out[k] through buffers,
    inverters, the scan flops' SI and QN pins and, at the top, the chains of
    the partitions, and holds it to the stitching listing."""
    masters = {name: master for name, master, *_ in components}
    loads = {}
    driven = {}
    ports = {}
    clock_feeds = {}
    clock_pins = {}
    pin_nets = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            master = masters.get(inst, "")
            pin_nets[(inst, pin)] = net
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    ports.setdefault(net, []).append(pin)
                clock_pins.setdefault(net, pin)
            elif (master.startswith("SDF") and pin == "QN") or (re.match(PASS_CELLS, master) and pin == "Y"):
                driven.setdefault(inst, []).append(net)
            else:
                loads.setdefault(net, []).append((inst, pin))
            if (re.match(PASS_CELLS, master) and pin == "Y") or (master.startswith("ICG") and pin == "GCLK"):
                clock_feeds[net] = (inst, "CLK" if master.startswith("ICG") else "A")

    def clock_of(inst, pin):
        """The port that reaches a clock pin through buffers, inverters and clock gates."""
        net = pin_nets.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            if net in clock_pins:
                return clock_pins[net]
            if net not in clock_feeds:
                return None
            net = pin_nets.get(clock_feeds[net])
        return None

    def follow(net, inverted, seen):
        """The SI pins, partition scan inputs and scan outputs that a net
        reaches through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            master = masters.get(inst, "")
            if master.startswith("SDF") and pin == "SI":
                found.append((inst, inverted))
            elif master == target.get("partition") and pin.startswith("scan_in["):
                found.append((f"{inst}/{pin}", inverted))
            elif re.match(PASS_CELLS, master) and pin == "A" and inst not in seen:
                seen.add(inst)
                for next_net in driven.get(inst, []):
                    found += follow(next_net, inverted ^ bool(re.match(INVERTERS, master)), seen)
        return found + [(port, inverted) for port in ports.get(net, [])]

    flop_names = [name for name, master, *_ in components if re.match(r"(DFF|DHL|DLL|SDF)", master)]
    scan_flops = {name for name, master, *_ in components if master.startswith("SDF")}
    expected_clock = {chain: clock for clock, chains in target["chain_clocks"].items() for chain in chains}
    per_part = target.get("partition_chains")
    chained = {}
    traced = {}
    problems = []
    clock_problems = []
    end_problems = []
    for chain in range(target["scan_chains"]):
        start = f"scan_in[{chain}]"
        if start not in connections:
            problems.append(f"no port {start}")
            continue
        net, inverted, length, seen, flops, last = start, 0, 0, set(), [], None
        while True:
            reached = follow(net, inverted, seen)
            if len(reached) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops ({len(reached)} ends)")
                break
            end, inverted = reached[0]
            if end.startswith("scan_out"):
                if end != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {end}")
                    break
                if last and any(fnmatch.fnmatch(last, pattern) for pattern in target["sync_first_stages"]):
                    end_problems.append(f"chain {chain} ends on the synchronizer stage {last}")
                traced[chain] = (length, inverted, flops)
                break

            # A partition's chain, taken from the partition's listing
            if "/" in end:
                inst, pin = end.split("/")
                bit = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
                carrier = re.fullmatch(r"u_part(\d+)", inst)
                if not carrier or per_part * int(carrier.group(1)) + bit != chain:
                    problems.append(f"chain {chain} enters {inst} at {pin}")
                    break
                if end in chained:
                    problems.append(f"{end} on chains {chained[end]} and {chain}")
                    break
                chained[end] = chain
                if part_listing is None or bit not in part_listing:
                    problems.append(f"chain {chain}: no listing of {inst} chain {bit}")
                    break
                part_length, part_inverted, part_flops = part_listing[bit]
                length += part_length
                inverted ^= part_inverted
                flops.append(end)
                last = part_flops[-1] if part_flops else None
                clock = clock_of(inst, "clk")
                if clock != expected_clock.get(chain):
                    clock_problems.append(f"chain {chain}: {inst} on {clock}, target {expected_clock.get(chain)}")
                net = pin_nets.get((inst, f"scan_out[{bit}]"))
                if net is None:
                    problems.append(f"chain {chain} stops at {inst} scan_out[{bit}], which is open")
                    break
                continue

            if end in chained:
                problems.append(f"{end} on chains {chained[end]} and {chain}")
                break
            chained[end] = chain
            length += 1
            flops.append(end)
            last = end
            inverted ^= 1
            clock = clock_of(end, "CLK")
            if clock != expected_clock.get(chain):
                clock_problems.append(f"chain {chain}: {end} on {clock}, target {expected_clock.get(chain)}")
            net = next(iter(driven.get(end, [])), None)
            if net is None:
                problems.append(f"chain {chain} stops at {end}, whose QN is open")
                break
    inputs = [re.fullmatch(r"scan_in\[(\d+)\]", net) for net in connections]
    extra = [bit for bit in inputs if bit and int(bit.group(1)) >= target["scan_chains"]]
    if extra:
        problems.append(f"{len(extra)} scan inputs beyond chain {target['scan_chains'] - 1}")
    missing = len(scan_flops - set(chained))
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    judge("scan chains", not problems and len(traced) == target["scan_chains"],
          f"{len(traced)} of {target['scan_chains']} chains traced, {len(scan_flops & set(chained))} of "
          f"{len(scan_flops)} scan flops" + ("; " + "; ".join(problems[:8]) if problems else ""))

    if len(clock_problems) > 8:
        clock_problems[8:] = [f"{len(clock_problems) - 8} more"]
    judge("chain clocks", not clock_problems and bool(traced),
          ", ".join(f"{clock} on {span(chains)}" for clock, chains in target["chain_clocks"].items())
          + ("; " + "; ".join(clock_problems) if clock_problems else ""))

    # Each pattern must still name a flop, or a renamed synchronizer would pass unseen
    unmatched = [pattern for pattern in target["sync_first_stages"]
                 if not any(fnmatch.fnmatch(name, pattern) for name in flop_names)]
    judge("chain ends", not end_problems and not unmatched and bool(traced),
          (f"no chain ends on {len(target['sync_first_stages'])} synchronizer first stages"
           if target["sync_first_stages"] else "no synchronizer at this level")
          + ("; " + "; ".join(end_problems) if end_problems else "")
          + (f"; no flop matches {', '.join(unmatched)}" if unmatched else ""))

    # The level's own chains against the stitching listing, flop by flop
    listed = []
    if listing is None:
        listed.append("no listing")
    else:
        own = set(target["own_chains"])
        if set(listing) != own:
            listed.append(f"listing holds chains {sorted(listing)}, target {sorted(own)}")
        for chain in sorted(own & set(listing) & set(traced)):
            length, inverted, flops = listing[chain]
            if len(flops) != length or inverted != length % 2:
                listed.append(f"chain {chain} listed as length {length} inverted {inverted} with {len(flops)} flops")
            elif traced[chain][2] != flops:
                at = next((index for index, pair in enumerate(zip(traced[chain][2], flops)) if pair[0] != pair[1]),
                          min(len(flops), len(traced[chain][2])))
                listed.append(f"chain {chain} differs from its listing at flop {at}")
            elif traced[chain][1] != inverted:
                listed.append(f"chain {chain} traced {'inverted' if traced[chain][1] else 'not inverted'}")
    if per_part:
        if part_listing is None:
            listed.append("no partition listing")
        elif sorted(part_listing) != list(range(per_part)) or any(
                len(flops) != length for length, _, flops in part_listing.values()):
            listed.append(f"partition listing holds chains {sorted(part_listing)} or miscounts its flops")
    judge("chain listing", not listed,
          f"{span(target['own_chains'])} flop by flop"
          + (f", partition chains 0 to {per_part - 1} by length" if per_part else "")
          + ("; " + "; ".join(listed[:8]) if listed else ""))

    if traced:
        spreads = []
        for group in target["chain_groups"]:
            lengths = [traced[chain][0] for chain in group if chain in traced]
            spreads.append(max(lengths) - min(lengths) if len(lengths) == len(group) else None)
        judge("chain lengths", all(spread is not None and spread <= target["chain_spread"] for spread in spreads),
              ", ".join(f"{chain}: {length}{' inverted' if inverted else ''}"
                        for chain, (length, inverted, _) in sorted(traced.items()))
              + "; spread " + ", ".join(f"{'-' if spread is None else spread} over {span(group)}"
                                        for spread, group in zip(spreads, target["chain_groups"]))
              + f", at most {target['chain_spread']}")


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
          f"{utilization:.1f}% of {core_area:.0f} um2 at the start of placement, "
          f"{target['utilization_pct']:g}% planned, {low:g} to {high:g}% allowed")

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
    parser.add_argument("--listing", required=True, help="chain listing of the stitching")
    parser.add_argument("--part-listing", help="chain listing of the partition, for the top")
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
    chain_listings = []
    for path in (args.listing, args.part_listing):
        try:
            chain_listings.append(read_listing(path) if path else None)
        except (OSError, ValueError) as error:
            judge("listing file", False, str(error))
            chain_listings.append(None)
    check_chains(target, components, read_connections(args.placed), *chain_listings, judge)

    failed = 0
    for passed, name, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    print(f"{len(results) - failed} of {len(results)} floorplan checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
