#!/usr/bin/env python3
"""Same layout: two builds' final DEF byte for byte, and their GDS record by record.

  same_layout.py BUILD_A BUILD_B [--flip N]

The GDS streams carry the time they were written in each BGNLIB and BGNSTR
record, so those twelve date words are left out of the comparison and nothing
else is. --flip N changes one byte of the second GDS's Nth record in memory,
as a trial that must fail.
"""

import argparse
import hashlib
import os
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def fail(message):
    print(f"same layout: FAIL, {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    with open(path, "rb") as handle:
        return handle.read()


def records(data):
    """GDS records as (type, body), with the dates of dated records blanked."""
    result = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"a record header is cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            fail(f"a record of length {length} at byte {offset} runs past the stream")
        body = data[offset + 4:offset + length]
        if kind in DATED:
            body = bytes(24) + body[24:]
        result.append((kind, body))
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    if not result or result[-1][0] != 0x0400:
        fail("no ENDLIB record")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--flip", type=int)
    arguments = parser.parse_args()

    print(f"same layout: {arguments.first} against {arguments.second}")
    first_def = read(os.path.join(arguments.first, "6_final.def"))
    second_def = read(os.path.join(arguments.second, "6_final.def"))
    if first_def != second_def:
        fail("6_final.def differs")
    print(f"same layout: 6_final.def identical, sha256 {hashlib.sha256(first_def).hexdigest()[:16]}")

    first_gds = records(read(os.path.join(arguments.first, "6_final.gds")))
    second_gds = records(read(os.path.join(arguments.second, "6_final.gds")))
    if arguments.flip is not None:
        index = next((number for number in range(arguments.flip, len(second_gds))
                      if second_gds[number][1] and second_gds[number][0] not in DATED), None)
        if index is None:
            fail(f"no record from {arguments.flip} on has a body to change")
        kind, body = second_gds[index]
        second_gds[index] = (kind, body[:-1] + bytes([body[-1] ^ 1]))
        print(f"same layout: trial, one byte of record {index} changed")
    if len(first_gds) != len(second_gds):
        fail(f"6_final.gds has {len(first_gds)} and {len(second_gds)} records")
    for index, (one, other) in enumerate(zip(first_gds, second_gds)):
        if one != other:
            fail(f"6_final.gds differs at record {index} (type 0x{one[0]:04x})")
    dated = sum(1 for kind, _ in first_gds if kind in DATED)
    print(f"same layout: 6_final.gds identical in {len(first_gds)} records, "
          f"dates left out of {dated}")
    print("same layout: PASS")


if __name__ == "__main__":
    main()
