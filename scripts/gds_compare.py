#!/usr/bin/env python3
"""Compare two GDS files record by record, dates aside.

Reads two GDS streams and walks their records. The BGNLIB and BGNSTR
records hold the time each library and structure was written, so two
streams of the same layout written at different times differ there.
Prints the number of differing bytes inside and outside those date
fields, and exits 1 if any byte outside them differs or the streams differ
in length or record layout. Writes nothing.

    python3 scripts/gds_compare.py A.gds B.gds
"""

import argparse
import struct
import sys

DATE_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(data):
    """Yield (offset, length, record type) for each record of a stream."""
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"truncated record header at byte {position}")
        length, record_type = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"bad record length {length} at byte {position}")
        yield position, length, record_type
        position += length


def compare(path_a, path_b):
    """Return (bytes differing in date fields, bytes differing elsewhere)."""
    data_a = open(path_a, "rb").read()
    data_b = open(path_b, "rb").read()
    if len(data_a) != len(data_b):
        print(f"gds_compare: sizes differ: {len(data_a)} and {len(data_b)} bytes")
        return None
    in_dates = 0
    elsewhere = 0
    for (offset, length, kind), (offset_b, length_b, kind_b) in zip(records(data_a), records(data_b)):
        if (offset, length, kind) != (offset_b, length_b, kind_b):
            print(f"gds_compare: record layout differs at byte {offset}")
            return None
        chunk_a = data_a[offset:offset + length]
        chunk_b = data_b[offset:offset + length]
        if chunk_a == chunk_b:
            continue
        differing = sum(1 for x, y in zip(chunk_a, chunk_b) if x != y)
        header_differs = chunk_a[:4] != chunk_b[:4]
        if kind in DATE_RECORDS and not header_differs:
            in_dates += differing
        else:
            elsewhere += differing
    return in_dates, elsewhere


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    try:
        result = compare(args.first, args.second)
    except (OSError, ValueError) as error:
        print(f"gds_compare: FAIL: {error}")
        return 1
    if result is None:
        print(f"gds_compare: FAIL: {args.first} and {args.second} differ")
        return 1
    in_dates, elsewhere = result
    verdict = "PASS" if elsewhere == 0 else "FAIL"
    print(f"gds_compare: {verdict}: {in_dates} bytes differ in date fields, {elsewhere} elsewhere "
          f"({args.first}, {args.second})")
    return 0 if elsewhere == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
