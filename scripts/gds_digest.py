#!/usr/bin/env python3
# GDS digest without dates

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    data = open(path, "rb").read()
    md5 = hashlib.md5()
    dated = 0
    start = 0
    position = 0

    # Walk the records, hashing the dates of library and structure headers as zeros
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, position))
        if kind in (BGNLIB, BGNSTR):
            md5.update(data[start:position + 4])
            md5.update(bytes(length - 4))
            start = position + length
            dated += 1
        position += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError("%s: no ENDLIB record" % path)

    md5.update(data[start:])
    return md5.hexdigest(), dated


def main():
    parser = argparse.ArgumentParser(description="MD5 of GDS files with the dates in BGNLIB and BGNSTR zeroed")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    status = 0
    for path in args.gds:
        print("gds_digest: reading %s" % path, file=sys.stderr)
        try:
            value, dated = digest(path)
        except (OSError, ValueError, struct.error) as error:
            print("gds_digest: %s" % error, file=sys.stderr)
            status = 1
            continue
        print("%s  %s" % (value, path))
        print("gds_digest: %d dated headers zeroed" % dated, file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
