#!/usr/bin/env python3
"""sha256 of a GDS stream without the dates in its library and structure headers, which the
writer sets to the time of writing, so that two builds of one layout give the same digest."""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                break
            if len(head) < 4:
                raise SystemExit(f"gds_digest: {path} ends inside a record header")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                raise SystemExit(f"gds_digest: {path} has a record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f"gds_digest: {path} ends inside a record")
            sha.update(head)
            sha.update(bytes(len(body)) if kind in DATED else body)
            records += 1
            if kind == 0x0400:  # ENDLIB
                break
    if not records:
        raise SystemExit(f"gds_digest: {path} holds no record")
    return sha.hexdigest(), records


if __name__ == "__main__":
    for path in sys.argv[1:]:
        value, records = digest(path)
        print(f"{value}  {records} records  {path}")
