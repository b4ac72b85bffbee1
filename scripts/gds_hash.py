#!/usr/bin/env python3
"""SHA-256 of a GDS file's content, without its write times.

gds_hash.py FILE

A GDS writer stamps the library (BGNLIB) and every structure (BGNSTR) with
the time of writing, so two streams of one layout written at different times
differ in those bytes only. This hash reads the file record by record, sets
the twelve date words of each BGNLIB and BGNSTR record to zero, and hashes
the rest unchanged. It prints "HASH  FILE" like sha256sum. A file that ends
inside a record, holds a record shorter than its header, or has no ENDLIB
record fails (exit status 1) and prints nothing.
"""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def content_hash(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("file ends inside a record header at byte %d" % offset)
        length, rectype = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            if length == 0 and ended:
                # padding after ENDLIB
                break
            raise ValueError("record of %d bytes at byte %d" % (length, offset))
        if offset + length > len(data):
            raise ValueError("file ends inside a record at byte %d" % offset)
        record = bytearray(data[offset:offset + length])
        if rectype in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError("date record of %d bytes at byte %d" % (length, offset))
            record[4:28] = bytes(24)
        digest.update(record)
        offset += length
        if rectype == ENDLIB:
            ended = True
            rest = data[offset:]
            if rest.strip(b"\x00"):
                raise ValueError("data after ENDLIB at byte %d" % offset)
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    return digest.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_hash.py FILE")
    try:
        value = content_hash(sys.argv[1])
    except (OSError, ValueError) as err:
        sys.exit("gds_hash.py: %s: %s" % (sys.argv[1], err))
    print("%s  %s" % (value, sys.argv[1]))


if __name__ == "__main__":
    main()
