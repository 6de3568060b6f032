#!/usr/bin/env python3
"""The partition mutants that sign-off left alive against the top-level bench, each run against the unit bench."""

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
UNIT_FILES = ["rtl/part/cpr_part_pkg.sv", "rtl/part/cpr_distance.sv", "rtl/models/fakeregfile_32x46.sv",
              "rtl/part/cpr_history_ram.sv"]
UNIT_BENCH = os.path.join(ROOT, "tests", "part_units", "part_units_tb.sv")
UNIT_TOP = "part_units_tb"
VERDICT = "PART UNITS PASS"
RUN_TIMEOUT_S = 120

PACKAGE = "rtl/part/cpr_part_pkg.sv"
DISTANCE = "rtl/part/cpr_distance.sv"
HISTORY = "rtl/part/cpr_history_ram.sv"

# Mutants 13 and 23 change no distance of the whole input domain, so the
# exhaustive bench cannot kill them. Mutant 8 differs only for a read and a
# write of one address in the same cycle, which the specification leaves open.
# draw, name, file, text, replacement, expected verdict
MUTANTS = [
    (8, "history write clock inverted", HISTORY,
     ".wclk      (clk),", ".wclk      (~clk),", "SURVIVED"),
    (13, "bit 1 of the clip limit inverted", DISTANCE,
     "(square_sum > LIMIT)", "(square_sum > (LIMIT ^ 15'd2))", "SURVIVED"),
    (23, "bit 6 stuck at 0 in the level compare with 0", PACKAGE,
     "    else if (value >= 9'sd0)\n      return 8'sd32;",
     "    else if ($signed({value[8:7], 1'b0, value[5:0]}) >= 9'sd0)\n      return 8'sd32;", "SURVIVED"),
    (26, "error clamp at -64 removed", PACKAGE,
     "    else if (difference < -10'sd64)\n      return -7'sd64;",
     "    else if (1'b0)\n      return -7'sd64;", "KILLED"),
]


def log_tail(path, lines=5):
    try:
        with open(path, errors="replace") as handle:
            return "".join(handle.readlines()[-lines:])
    except OSError:
        return ""


def verilate(source, folder, threads):
    os.makedirs(folder, exist_ok=True)
    files = [os.path.join(source, f) for f in UNIT_FILES] + [UNIT_BENCH]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", UNIT_TOP, "-Mdir", folder] + files
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"build of {UNIT_TOP} failed, see {log}:\n{log_tail(log)}")
    return os.path.join(folder, f"V{UNIT_TOP}")


def passes(binary, log):
    """True when the run ends with the pass line, False when it fails or hangs."""
    with open(log, "w") as handle:
        try:
            subprocess.run([binary], stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return False
    with open(log, errors="replace") as handle:
        verdicts = [line.strip() for line in handle if line.startswith("PART UNITS ")]
    return bool(verdicts) and verdicts[-1] == VERDICT and not any("FAIL" in line for line in verdicts)


def mutate(source, folder, path, text, replacement):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    copy = os.path.join(folder, "source")
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(copy, "rtl"))
    target = os.path.join(copy, path)
    with open(target) as handle:
        content = handle.read()
    if content.count(text) != 1:
        raise RuntimeError(f"{path}: the text to mutate occurs {content.count(text)} times, not once: {text!r}")
    with open(target, "w") as handle:
        handle.write(content.replace(text, replacement))
    return copy


def folder_name(draw, name):
    return f"{draw:02d}_" + "".join(c if c.isalnum() else "_" for c in name).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=ROOT, help="folder that holds rtl/")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--only", type=int, help="the mutant of this draw number")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    source = os.path.abspath(args.source)
    out = os.path.abspath(args.out)
    if not os.path.isdir(os.path.join(source, "rtl")):
        print(f"no sources in {source}")
        return 2
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)

    chosen = [m for m in MUTANTS if args.only is None or m[0] == args.only]
    if not chosen:
        print(f"no mutant of draw {args.only}")
        return 2

    # The bench must pass on the sources as they are, or a kill means nothing
    started = time.time()
    folder = os.path.join(out, "unmutated")
    try:
        clean = passes(verilate(source, folder, args.threads), os.path.join(folder, "sim.log"))
    except RuntimeError as problem:
        print(f"ERROR {problem}")
        return 2
    if not clean:
        print(f"ERROR the bench fails without a mutant:\n{log_tail(os.path.join(folder, 'sim.log'))}")
        return 2
    print(f"{'PASSED':<9}{'control, no mutant':<52}({time.time() - started:.0f} s)", flush=True)

    killed = 0
    unexpected = []
    rows = []
    for draw, name, path, text, replacement, expected in chosen:
        started = time.time()
        folder = os.path.join(out, folder_name(draw, name))
        try:
            copy = mutate(source, folder, path, text, replacement)
            survived = passes(verilate(copy, folder, args.threads), os.path.join(folder, "sim.log"))
        except RuntimeError as problem:
            print(f"ERROR {draw} {name}: {problem}")
            return 2
        verdict = "SURVIVED" if survived else "KILLED"
        killed += not survived
        if verdict != expected:
            unexpected.append(draw)
        rows.append((str(draw), name, verdict, expected))
        note = "" if verdict == expected else f", listed as {expected}"
        print(f"{verdict:<9}{f'{draw} {name}':<52}({time.time() - started:.0f} s{note})", flush=True)

    with open(os.path.join(out, "mutants.txt"), "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"{killed} of {len(rows)} mutants killed, "
          + (f"{len(unexpected)} not as listed ({', '.join(map(str, unexpected))})" if unexpected
             else "each as listed"))
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
