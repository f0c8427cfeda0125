#!/usr/bin/env python3
"""SHA-256 of a GDS stream without the dates of its library and cells."""

import hashlib
import struct
import sys

# Record types whose first 24 bytes of data are modification and access dates
DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: stream ends inside a record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record {records} has length {length}")
            data = stream.read(length - 4)
            if len(data) != length - 4:
                raise ValueError(f"{path}: stream ends inside record {records}")
            if kind in DATED_RECORDS:
                if len(data) < 24:
                    raise ValueError(f"{path}: dated record {records} holds {len(data)} bytes")
                data = bytes(24) + data[24:]
            sha.update(header)
            sha.update(data)
            records += 1
            if kind == 0x0400:  # ENDLIB
                break
    if records == 0:
        raise ValueError(f"{path}: no record")
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS ...")
    for path in sys.argv[1:]:
        value, records = digest(path)
        print(f"{value}  {path}  ({records} records, dates left out)")


if __name__ == "__main__":
    main()
