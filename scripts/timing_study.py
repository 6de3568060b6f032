#!/usr/bin/env python3
"""Summary tables of the timing study sessions (flow/common/timing_study.tcl)."""

import argparse
import math
import re
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unparsed(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Unparsed(f"{where}: '{text}' is not a finite number")
    return value


def slack(text, where):
    return None if text == "untimed" else number(text, where)


def count(text, where):
    if not re.fullmatch(r"\d+", text):
        raise Unparsed(f"{where}: '{text}' is not a count")
    return int(text)


def check(text, where):
    if text not in ("setup", "hold"):
        raise Unparsed(f"{where}: '{text}' is neither setup nor hold")
    return text


def text(value, where):
    if value == "":
        raise Unparsed(f"{where}: empty field")
    return value


def optional(value, where):
    return None if value == "-" else number(value, where)


# Columns of each table and the reader of each column
TABLES = {
    "endpoints.tsv": [("check", check), ("slack_ps", number), ("class", text), ("unit", text),
                      ("start", text), ("end", text)],
    "units.tsv": [("check", check), ("unit", text), ("endpoints", count), ("failing", count),
                  ("tns_ps", number), ("worst_ps", number), ("worst_end", text)],
    "stages.tsv": [("check", check), ("unit", text), ("rank", count), ("slack_ps", number),
                   ("start", text), ("end", text), ("cells", count), ("fa", count), ("ha", count),
                   ("maj", count), ("xor", count), ("adder_series", count), ("buffers", count),
                   ("fanout", count), ("fanout_net", text), ("wire_um", number),
                   ("unrouted_nets", count), ("cap_ff", number), ("launch_clock_ps", optional),
                   ("capture_clock_ps", optional), ("crpr_ps", number),
                   ("slack_before_ps", optional), ("slack_after_ps", optional)],
    "memories.tsv": [("instance", text), ("master", text), ("direction", text), ("check", check),
                     ("slack_ps", slack), ("failing", count), ("far_end", text),
                     ("clock_ps", optional), ("arc_ps", optional)],
    "ports.tsv": [("port", text), ("direction", text), ("setup_ps", slack), ("hold_ps", slack),
                  ("inside_ps", optional), ("setup_far_end", text), ("hold_far_end", text)],
    "skew.tsv": [("clock", text), ("group", text), ("pins", count), ("min_ps", number),
                 ("mean_ps", number), ("max_ps", number), ("spread_ps", number)],
}

SESSION_KEYS = {"design", "mode", "corner", "def", "spef", "sdc", "liberty", "period_ps", "timer",
                "unannotated", "seconds", "result"}


def read_table(path, columns):
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = [name for name, _ in columns]
    if not lines or lines[0].split("\t") != header:
        raise Unparsed(f"{path}:1: header is not {' '.join(header)}")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != len(columns):
            raise Unparsed(f"{where}: {len(fields)} fields, not {len(columns)}: {line!r}")
        rows.append({name: reader(field, where) for (name, reader), field in zip(columns, fields)})
    return rows


def read_session(folder):
    path = folder / "session.tsv"
    if not path.is_file():
        raise Unparsed(f"{path}: missing")
    session = {"failure": [], "reference": []}
    for line_number, line in enumerate(path.read_text().splitlines(), start=1):
        key, tab, value = line.partition("\t")
        if not tab or (key not in SESSION_KEYS and key not in session):
            raise Unparsed(f"{path}:{line_number}: unknown line {line!r}")
        if key == "reference":
            fields = value.split("\t")
            if len(fields) != 4:
                raise Unparsed(f"{path}:{line_number}: reference needs clock, pin, late and early: {line!r}")
            where = f"{path}:{line_number}"
            session[key].append((fields[0], fields[1], number(fields[2], where), number(fields[3], where)))
        elif key == "failure":
            session[key].append(value)
        elif key in session:
            raise Unparsed(f"{path}:{line_number}: second {key} line")
        else:
            session[key] = value
    missing = SESSION_KEYS - session.keys()
    if missing:
        raise Unparsed(f"{path}: no {', '.join(sorted(missing))}")
    if session["result"] != "complete":
        raise Unparsed(f"{path}: session result {session['result']}: {'; '.join(session['failure'])}")
    session["period_ps"] = number(session["period_ps"], f"{path} period_ps")
    for name, columns in TABLES.items():
        table = folder / name
        if not table.is_file():
            raise Unparsed(f"{table}: missing")
        session[name] = read_table(table, columns)
    return session


def clock_loss(stage):
    """Late launch less early capture, after the pessimism removed; None at a port."""
    if stage["launch_clock_ps"] is None or stage["capture_clock_ps"] is None:
        return None
    loss = stage["launch_clock_ps"] - stage["capture_clock_ps"] - stage["crpr_ps"]
    return loss if stage["check"] == "setup" else -loss


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def show(value, form="{:+.1f}"):
    return "-" if value is None else form.format(value)


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    return "\n".join(lines)


def summary(sessions):
    out = []

    out.append("Sessions")
    rows = []
    for s in sessions:
        references = ", ".join(f"{clock} from {pin} ({late:.1f}/{early:.1f} ps)"
                               for clock, pin, late, early in s["reference"])
        rows.append([s["design"], s["mode"], s["corner"], f"{s['period_ps']:.1f}", s["seconds"], references or "-"])
    out.append(table(rows, ["level", "mode", "corner", "period_ps", "s", "port budgets count from (late/early)"]))

    out.append("\nFailing endpoints by unit")
    rows = []
    for s in sessions:
        for side in ("setup", "hold"):
            units = [u for u in s["units.tsv"] if u["check"] == side]
            if not units:
                raise Unparsed(f"{s['design']} {s['mode']} {s['corner']}: no {side} units")
            failing = sum(u["failing"] for u in units)
            total = sum(u["tns_ps"] for u in units)
            worst = min(u["worst_ps"] for u in units)
            rows.append([s["design"], s["mode"], s["corner"], side, "all", sum(u["endpoints"] for u in units),
                         failing, f"{total:.1f}", f"{worst:+.1f}"])
            for u in sorted(units, key=lambda u: u["worst_ps"]):
                if u["failing"]:
                    rows.append(["", "", "", "", u["unit"], u["endpoints"], u["failing"],
                                 f"{u['tns_ps']:.1f}", f"{u['worst_ps']:+.1f}"])
    out.append(table(rows, ["level", "mode", "corner", "check", "unit", "endpoints", "failing", "tns_ps", "worst_ps"]))

    out.append("\nStages of the worst failing paths")
    rows = []
    for s in sessions:
        for stage in s["stages.tsv"]:
            if stage["slack_ps"] >= 0:
                continue
            rows.append([s["design"], f"{s['mode']} {s['corner']}", stage["check"], stage["unit"], stage["rank"],
                         f"{stage['slack_ps']:+.1f}", stage["cells"],
                         f"{stage['fa']}/{stage['ha']}/{stage['maj']}/{stage['xor']}", stage["adder_series"],
                         stage["buffers"], f"{stage['fanout']} {stage['fanout_net']}", f"{stage['wire_um']:.0f}",
                         f"{stage['cap_ff']:.0f}", show(stage["launch_clock_ps"], "{:.1f}"),
                         show(stage["capture_clock_ps"], "{:.1f}"), f"{stage['crpr_ps']:.1f}",
                         show(clock_loss(stage)), show(stage["slack_before_ps"]), show(stage["slack_after_ps"])])
    out.append(table(rows, ["level", "session", "check", "unit", "rank", "slack", "cells", "FA/HA/MAJ/XOR",
                            "series", "buf", "fanout net", "wire_um", "cap_ff", "launch", "capture", "crpr",
                            "clock_loss", "before", "after"]))

    out.append("\nMemory paths (clock_ps is the macro's clock arrival as the check uses it, arc_ps its "
               "clock-to-output for 'out' and its check for 'in')")
    rows = []
    for s in sessions:
        for memory in s["memories.tsv"]:
            rows.append([s["design"], f"{s['mode']} {s['corner']}", memory["instance"], memory["direction"],
                         memory["check"], show(memory["slack_ps"]), memory["failing"], show(memory["clock_ps"], "{:.1f}"),
                         show(memory["arc_ps"], "{:.1f}"), memory["far_end"]])
    out.append(table(rows, ["level", "session", "instance", "dir", "check", "slack", "failing", "clock_ps",
                            "arc_ps", "far end"]))

    out.append("\nPorts by bus (worst slack, and the setup path's time inside the level)")
    rows = []
    for s in sessions:
        groups = {}
        for port in s["ports.tsv"]:
            groups.setdefault((bus(port["port"]), port["direction"]), []).append(port)
        for (name, direction), ports in sorted(groups.items()):
            setups = [p["setup_ps"] for p in ports if p["setup_ps"] is not None]
            holds = [p["hold_ps"] for p in ports if p["hold_ps"] is not None]
            insides = [p["inside_ps"] for p in ports if p["inside_ps"] is not None]
            untimed = sum(p["setup_ps"] is None for p in ports), sum(p["hold_ps"] is None for p in ports)
            rows.append([s["design"], f"{s['mode']} {s['corner']}", name, direction, len(ports),
                         show(min(setups) if setups else None), show(min(holds) if holds else None),
                         show(max(insides) if insides else None, "{:.1f}"), f"{untimed[0]}/{untimed[1]}"])
    out.append(table(rows, ["level", "session", "bus", "dir", "ports", "setup", "hold", "inside_max",
                            "untimed setup/hold"]))

    out.append("\nClock arrival at register clock pins (mean of early and late)")
    rows = []
    for s in sessions:
        for group in s["skew.tsv"]:
            if group["group"].startswith("unit "):
                continue
            rows.append([s["design"], f"{s['mode']} {s['corner']}", group["clock"], group["group"], group["pins"],
                         f"{group['min_ps']:.1f}", f"{group['mean_ps']:.1f}", f"{group['max_ps']:.1f}",
                         f"{group['spread_ps']:.1f}"])
    out.append(table(rows, ["level", "session", "clock", "group", "pins", "min", "mean", "max", "spread"]))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path,
                        help="session folders, or folders that hold them one or two levels down (LEVEL/MODE_CORNER)")
    parser.add_argument("-o", "--output", type=Path, help="file for the summary; default standard output")
    options = parser.parse_args()

    folders = []
    for folder in options.folders:
        if (folder / "session.tsv").is_file():
            folders.append(folder)
        else:
            found = sorted(path.parent for pattern in ("*/session.tsv", "*/*/session.tsv")
                           for path in folder.glob(pattern))
            if not found:
                print(f"FAIL no session under {folder}", file=sys.stderr)
                return 1
            folders.extend(found)
    try:
        sessions = [read_session(folder) for folder in folders]
        text_out = summary(sessions)
    except Unparsed as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    if options.output:
        options.output.write_text(text_out)
    else:
        sys.stdout.write(text_out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
