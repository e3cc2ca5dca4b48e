#!/usr/bin/env python3
"""Print a GDS stream's SHA-256 with and without its write times.

The merge writes the time of writing into the library header (BGNLIB) and
into each cell header (BGNSTR), so two merges of the same layout differ in
those bytes alone. The second digest hashes the stream with those date
fields set to zero, so that it stays equal while the layout does.
"""

import argparse
import gzip
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digests(data):
    """Return the SHA-256 of the stream as read and without its dates."""
    raw = hashlib.sha256(data).hexdigest()
    plain = bytearray(data)
    position = 0
    headers = 0
    while position < len(plain):
        if position + 4 > len(plain):
            raise ValueError(f"record header cut short at byte {position}")
        length = int.from_bytes(plain[position:position + 2], "big")
        kind = plain[position + 2]
        if length < 4 or position + length > len(plain):
            raise ValueError(f"record of length {length} at byte {position} runs past the stream")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of length {length} at byte {position}, 28 expected")
            plain[position + 4:position + 28] = bytes(24)
            headers += 1
        position += length
        if kind == 0x04:  # ENDLIB
            break
    if headers == 0:
        raise ValueError("no library or cell header found")
    return raw, hashlib.sha256(plain).hexdigest(), headers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+", help="GDS streams, plain or gzip")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            with open(path, "rb") as handle:
                data = handle.read()
            if data[:2] == b"\x1f\x8b":
                data = gzip.decompress(data)
            raw, plain, headers = digests(data)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {path}: FAIL, {error}")
            status = 1
            continue
        print(f"gds_digest: {path}: sha256 {raw}, without write times {plain} ({headers} headers)")
    return status


if __name__ == "__main__":
    sys.exit(main())
