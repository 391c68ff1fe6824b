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


def digest_line(path):
    if path.endswith(".gds"):
        value, stamps = gds_digest(path)
        return value, f"{value}  {path} (SHA-256 with the time stamps of {stamps} records zeroed)"
    value = file_digest(path)
    return value, f"{value}  {path}"


# RELEASE COMPARISON
# With --against FILE, each layout that FILE names must have the digest given there.
arguments = sys.argv[1:]
against = None
if arguments[:1] == ["--against"]:
    if len(arguments) < 2:
        sys.exit("layout_digest: --against needs a file")
    against = arguments[1]
    arguments = arguments[2:]
if not arguments:
    sys.exit("layout_digest: no layout given")

digests = {}
for path in arguments:
    value, line = digest_line(path)
    digests[path] = value
    print(line)

if against is not None:
    wanted = {}
    with open(against) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"layout_digest: {against} line {number} is not a digest and a path")
            wanted[fields[1]] = fields[0]
    if not wanted:
        sys.exit(f"layout_digest: {against} names no layout")
    failures = 0
    for path, value in wanted.items():
        if path not in digests:
            print(f"FAIL {path} is in {against} but was not given")
            failures += 1
        elif digests[path] != value:
            print(f"FAIL {path} has {digests[path][:16]}, the release has {value[:16]}")
            failures += 1
        else:
            print(f"ok   {path} is the release's ({value[:16]})")
    if failures:
        sys.exit(f"layout_digest: {failures} of {len(wanted)} layouts differ from {against}")
    print(f"layout_digest: all {len(wanted)} layouts equal {against}")
