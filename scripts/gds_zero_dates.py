#!/usr/bin/env python3
"""Copy a GDS stream with its library and structure dates set to zero."""

import argparse
import sys

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def fail(text):
    print(f"FAIL {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.source, "rb") as stream:
            data = bytearray(stream.read())
    except OSError as error:
        fail(f"cannot read {args.source}: {error}")

    # Walk the records; a length that runs past the end or a first record
    # other than HEADER means the file is not a stream
    position = 0
    dated = 0
    first = True
    ended = False
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            fail(f"{args.source}: broken record at byte {position}")
        if first and kind != HEADER:
            fail(f"{args.source}: no GDS header")
        first = False
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                fail(f"{args.source}: date record of {length} bytes at byte {position}")
            data[position + 4:position + length] = bytes(DATE_BYTES)
            dated += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        fail(f"{args.source}: no end of library")

    # Only the pad after ENDLIB may follow it
    if any(data[position:]):
        fail(f"{args.source}: data after the end of library")

    with open(args.output, "wb") as stream:
        stream.write(data)
    print(f"{args.output}: {dated} dates set to zero")


if __name__ == "__main__":
    main()
