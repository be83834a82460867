#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structure records set to zero."""

import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    data = bytearray(open(path, "rb").read())
    at = 0
    while at + 4 <= len(data):
        length, record = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            sys.exit(f"gds_digest: {path}: broken record at byte {at}")
        if record in DATED:
            data[at + 4:at + length] = bytes(length - 4)
        at += length
        if record == 0x0400:  # ENDLIB
            break
    else:
        sys.exit(f"gds_digest: {path}: no ENDLIB")
    return hashlib.sha256(data[:at]).hexdigest()


if __name__ == "__main__":
    for name in sys.argv[1:]:
        print(f"{digest(name)}  {name}")
