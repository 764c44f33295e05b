#!/usr/bin/env python3
# ==============================================================================
# compare_gds.py: two GDS files equal but for dates
# ==============================================================================
#
# Every GDS record is compared byte for byte, except the modification and
# access dates of BGNLIB and BGNSTR, which each stream-out writes anew.
#
#   python3 scripts/compare_gds.py A.gds B.gds

import hashlib
import struct
import sys

DATED_RECORDS = (0x01, 0x05)


def fail(message, code=2):
    print(f"FAIL {message}")
    sys.exit(code)


def digest(path):
    try:
        data = open(path, "rb").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    hasher = hashlib.sha256()
    records = 0
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            fail(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4]
        hasher.update(record)
        records += 1
        offset += length
        if kind == 0x04:
            break
    else:
        fail(f"{path}: no ENDLIB record")
    return hasher.hexdigest(), records


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_gds.py A.gds B.gds")

    first, count_first = digest(sys.argv[1])
    second, count_second = digest(sys.argv[2])
    if first != second:
        print(f"FAIL {sys.argv[1]} ({count_first} records) and {sys.argv[2]} "
              f"({count_second} records) differ beyond their dates")
        sys.exit(1)
    print(f"PASS {sys.argv[1]} and {sys.argv[2]}: {count_first} records, "
          f"equal but for the BGNLIB and BGNSTR dates")


if __name__ == "__main__":
    main()
