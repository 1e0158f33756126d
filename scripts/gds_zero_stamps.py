#!/usr/bin/env python3
# ============================================================================
# gds_zero_stamps.py : clear the time stamps of a GDSII stream, in place
# ============================================================================
# The stream writer puts the time of writing into the library's BGNLIB
# record and into each structure's BGNSTR record. Two streams of one layout
# then differ, and a level that judged one GDS is handed another. This
# script sets the twelve date fields of those records to zero and leaves
# every other byte as it was, so the same layout gives the same file.
#
# usage: gds_zero_stamps.py FILE.gds
# Exit status 1 on a file that is not a whole GDSII stream (a record that
# runs past the end, a zero length, no ENDLIB, or no BGNLIB first).

import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
HEADER = 0x00
STAMP_BYTES = 24  # two dates of six 2-byte integers each


def clear(data: bytearray) -> int:
    """Zero the dates in place; return the number of records changed."""
    pos = 0
    cleared = 0
    first = True
    ended = False
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"record header cut at byte {pos}")
        length = int.from_bytes(data[pos:pos + 2], "big")
        kind = data[pos + 2]
        if length < 4 or length % 2:
            raise ValueError(f"record of length {length} at byte {pos}")
        if pos + length > len(data):
            raise ValueError(f"record at byte {pos} runs past the end")
        if first and kind != HEADER:
            raise ValueError("the stream does not start with a HEADER record")
        first = False
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + STAMP_BYTES:
                raise ValueError(f"date record of length {length} at byte {pos}")
            data[pos + 4:pos + 4 + STAMP_BYTES] = bytes(STAMP_BYTES)
            cleared += 1
        pos += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if cleared == 0:
        raise ValueError("no BGNLIB or BGNSTR record")
    return cleared


def main() -> int:
    if len(sys.argv) != 2:
        print("usage: gds_zero_stamps.py FILE.gds", file=sys.stderr)
        return 2
    path = sys.argv[1]
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    try:
        cleared = clear(data)
    except ValueError as error:
        print(f"gds_zero_stamps: {path}: {error}", file=sys.stderr)
        return 1
    with open(path, "wb") as handle:
        handle.write(data)
    print(f"gds_zero_stamps: {path}: {cleared} dates cleared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
