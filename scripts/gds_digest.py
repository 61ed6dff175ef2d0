#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structure headers set to zero."""
import hashlib
import sys

BGNLIB = b"\x01\x02"
BGNSTR = b"\x05\x02"


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    dated = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_digest: record at byte {offset} of {path} is malformed")
        if data[offset + 2:offset + 4] in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_digest: a dated header at byte {offset} has length {length}, not 28")
            data[offset + 4:offset + 28] = bytes(24)
            dated += 1
        offset += length
    if dated == 0:
        sys.exit(f"gds_digest: {path} holds no library header")
    return hashlib.sha256(data).hexdigest(), dated


if __name__ == "__main__":
    for name in sys.argv[1:]:
        value, dated = digest(name)
        print(f"{value}  {name}  ({dated} dated headers cleared)")
