#!/usr/bin/env python3
import hashlib
import struct
import sys

# Record types whose data holds modification and access times
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def gds_digest(path):
    # The library and every structure carry the time they were written, so those
    # 12 words are zeroed before hashing, and two writes of one layout agree.
    digest = hashlib.sha256()
    stamps = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"layout_digest: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            sys.exit(f"layout_digest: {path} has a record of length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"layout_digest: {path} has a time record of length {length} at byte {offset}")
            record[4:28] = bytes(24)
            stamps += 1
        digest.update(record)
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f"layout_digest: {path} has no end of library")
    return digest.hexdigest(), stamps


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


for path in sys.argv[1:]:
    if path.endswith(".gds"):
        value, stamps = gds_digest(path)
        print(f"{value}  {path} (SHA-256 with the time stamps of {stamps} records zeroed)")
    else:
        print(f"{file_digest(path)}  {path}")
if len(sys.argv) < 2:
    sys.exit("layout_digest: no layout given")
