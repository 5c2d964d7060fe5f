#!/usr/bin/env python3
"""Clear a GDS stream's timestamps.

The stream writer puts the time of writing into the library header (BGNLIB)
and into each structure's header (BGNSTR). This script sets those twelve
date fields to zero in place, so that a stream of the same layout has the
same bytes whatever the day it was written. Every other record is left as it
is. It stops with an error on a stream whose records do not chain to ENDLIB.

Usage: gds_untime.py FILE.gds
"""

import mmap
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def fail(message):
    print(f"gds_untime: FAIL {message}")
    sys.exit(1)


def untime(path):
    with open(path, "r+b") as stream:
        size = stream.seek(0, 2)
        if size < 4:
            fail(f"{path} holds {size} bytes, too few for a GDS stream")
        with mmap.mmap(stream.fileno(), 0) as data:
            unpack = struct.Struct(">HB").unpack_from
            offset = 0
            cleared = {BGNLIB: 0, BGNSTR: 0}
            ended = False
            # Walk the records to ENDLIB
            while offset + 4 <= size:
                length, kind = unpack(data, offset)
                if length < 4 or length % 2:
                    fail(f"{path}: record at byte {offset} has length {length}")
                if offset + length > size:
                    fail(f"{path}: record at byte {offset} runs past the end")
                if kind in cleared:
                    if length != 4 + DATE_BYTES:
                        fail(f"{path}: header at byte {offset} has {length - 4} date bytes, not {DATE_BYTES}")
                    data[offset + 4:offset + length] = bytes(DATE_BYTES)
                    cleared[kind] += 1
                offset += length
                if kind == ENDLIB:
                    ended = True
                    break
            if not ended:
                fail(f"{path}: no ENDLIB record")
            if cleared[BGNLIB] != 1:
                fail(f"{path}: {cleared[BGNLIB]} library headers, not one")
            if any(data[offset:size]):
                fail(f"{path}: data after ENDLIB at byte {offset}")
            data.flush()
    print(f"gds_untime: cleared the dates of the library and {cleared[BGNSTR]} structures in {path}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail("usage: gds_untime.py FILE.gds")
    untime(sys.argv[1])
