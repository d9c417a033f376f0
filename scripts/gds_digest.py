#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structure headers left out.

GDS records carry the time at which the file was written in BGNLIB and BGNSTR, so two streams of the same
layout differ in those bytes only. The digest covers every other byte of every record.
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4]
        sha.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE.gds ...")
    status = 0
    for path in sys.argv[1:]:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({records} records, dates left out)")
    sys.exit(status)


main()
