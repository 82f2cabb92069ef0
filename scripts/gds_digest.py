#!/usr/bin/env python3
# ============================================================================
# gds_digest.py    MD5 of a GDS with its time stamps cleared
# ============================================================================
"""MD5 of each GDS stream with the dates of BGNLIB and BGNSTR set to zero.

The stream writer stamps the library and every structure with the time of
writing, so two builds of one layout differ as files. The digest reads the
records in order and clears only those dates. Exit status: 0 when every file
was read to its ENDLIB record, 2 otherwise.
"""

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of {length} bytes at {position}")
        body = data[position:position + length]
        if record in (BGNLIB, BGNSTR) and length == 4 + DATES:
            body = body[:4] + bytes(DATES)
        md5.update(body)
        position += length
        if record == ENDLIB:
            return md5.hexdigest()
    raise ValueError("no ENDLIB record")


def main():
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"ERROR {path}: {error}")
            status = 2
    return status if len(sys.argv) > 1 else 2


if __name__ == "__main__":
    sys.exit(main())
