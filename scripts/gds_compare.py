#!/usr/bin/env python3
"""Compares two GDS files record by record, apart from the dates of the library and its structures."""

import argparse
import mmap
import struct
import sys

DATED = (0x01, 0x05)
LIBRARY_END = 0x04


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    with open(args.first, "rb") as first_file, open(args.second, "rb") as second_file, \
            mmap.mmap(first_file.fileno(), 0, access=mmap.ACCESS_READ) as first, \
            mmap.mmap(second_file.fileno(), 0, access=mmap.ACCESS_READ) as second:
        offset = 0
        records = 0
        dates = 0
        while True:
            if offset + 4 > len(first) or offset + 4 > len(second):
                print(f"gds compare: a file ends at byte {offset} without its library end")
                return 1
            length, kind = struct.unpack_from(">HB", first, offset)
            if length < 4 or first[offset:offset + 4] != second[offset:offset + 4]:
                print(f"gds compare: records differ at byte {offset} (record {records})")
                return 1
            body = slice(offset + 4, offset + length)
            if first[body] != second[body]:
                if kind not in DATED:
                    print(f"gds compare: records differ at byte {offset} (record {records}, type 0x{kind:02x})")
                    return 1
                dates += 1
            records += 1
            offset += length
            if kind == LIBRARY_END:
                break
        if offset != len(first) or offset != len(second):
            print(f"gds compare: data after the library end at byte {offset}")
            return 1
    print(f"gds compare: {records} records equal, {dates} of them apart from their dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
