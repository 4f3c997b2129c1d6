#!/usr/bin/env python3
"""Two GDS streams equal record by record, with the dates of BGNLIB and BGNSTR blanked.

usage: scripts/gds_same.py A.gds B.gds
Prints the record counts and 'same but for dates' or 'DIFFERENT'; exit 0 if the same, 1 if not, 2 on a file that
is not a GDS stream.
"""
import hashlib
import struct
import sys


def digest(path):
    data = open(path, 'rb').read()
    if data[:4] != b'\x00\x06\x00\x02':
        print(f'{path}: no GDS header')
        sys.exit(2)
    md5 = hashlib.md5()
    index = records = 0
    while index < len(data):
        length, kind = struct.unpack('>HB', data[index:index + 3])
        if length < 4:
            break
        record = data[index:index + length]
        if kind in (0x01, 0x05):  # BGNLIB, BGNSTR: twelve date fields
            record = record[:4] + b'\0' * (length - 4)
        md5.update(record)
        index += length
        records += 1
    if index < len(data) and any(data[index:]):
        print(f'{path}: stream ends at byte {index} of {len(data)} before its end')
        sys.exit(2)
    return md5.hexdigest(), records


if len(sys.argv) != 3:
    print(__doc__)
    sys.exit(2)
first, second = digest(sys.argv[1]), digest(sys.argv[2])
same = first[0] == second[0]
print(f'{first[1]} and {second[1]} records; ' + ('same but for dates' if same else 'DIFFERENT'))
sys.exit(0 if same else 1)
