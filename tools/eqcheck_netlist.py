#!/usr/bin/env python3
"""Copy of a netlist for eqcheck: cells without function dropped, and outputs
that the reference lacks turned into wires."""

import re
import sys


def main():
    source, target, removed_outputs, ignored_cells = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4].split()
    text = open(source).read()

    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for port in removed_outputs:
        header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), "", header)
        body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body, flags=re.M)
    header = re.sub(r",\s*\)", ")", header)

    for cell in ignored_cells:
        body = re.sub(r"^\s*%s\s[^;]*;\n" % re.escape(cell), "", body, flags=re.M)

    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
