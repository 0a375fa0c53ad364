#!/usr/bin/env python3
# ==============================================================================
# gds_digest.py
# SHA-256 of a GDSII stream without its dates
# ==============================================================================
#
# The GDS writer stamps the library and every structure with the time of
# writing (BGNLIB and BGNSTR records), so two streams of one database differ
# in their plain SHA-256. This script hashes the stream record by record with
# those dates set to zero, so that a rebuild can be compared with a release
# run's GDS. It prints the digest and the dates it left out.
#
# A stream that ends inside a record, holds a record shorter than its header,
# or has no ENDLIB record is refused with exit status 1.
#
# Usage: gds_digest.py FILE.gds

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    dates = set()
    pos = 0
    ended = False
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"record header cut off at byte {pos}")
        length, rtype = struct.unpack(">HH", data[pos:pos + 4])
        if length < 4 or pos + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {pos} runs past the end or under its header")
        record = data[pos:pos + length]
        if rtype in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {pos}, expected 28")
            dates.add(struct.unpack(">6h", record[4:16]))
            dates.add(struct.unpack(">6h", record[16:28]))
            record = record[:4] + bytes(24)
        sha.update(record)
        pos += length
        if rtype == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    # Padding after ENDLIB must be zeros.
    if any(data[pos:]):
        raise ValueError(f"non-zero bytes after ENDLIB at byte {pos}")
    return sha.hexdigest(), sorted(dates)


def main():
    if len(sys.argv) != 2:
        print("usage: gds_digest.py FILE.gds", file=sys.stderr)
        return 1
    try:
        value, dates = digest(sys.argv[1])
    except (OSError, ValueError) as err:
        print(f"gds_digest: FAIL, {sys.argv[1]}: {err}")
        return 1
    shown = ", ".join("%04d-%02d-%02d %02d:%02d:%02d" % d for d in dates)
    print(f"{value}  {sys.argv[1]}  (dates left out: {shown})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
