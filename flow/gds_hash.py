#!/usr/bin/env python3
"""Prints a sha256 of each GDS stream with the dates of its BGNLIB and BGNSTR records left out, so that two
streams of the same layout written at different times hash alike. Usage: flow/gds_hash.py FILE.gds..."""
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR: 12 two-byte words of modification and access time


def stream_hash(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    digest = hashlib.sha256()
    position = kept = dated = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f'{path}: truncated record header at byte {position}')
        length, record = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f'{path}: bad record length {length} at byte {position}')
        if record in DATED:
            digest.update(data[kept:position + 4])
            kept = position + length
            dated += 1
        position += length
        if record == 0x0400:  # ENDLIB
            break
    else:
        raise SystemExit(f'{path}: no ENDLIB record')
    digest.update(data[kept:])
    return digest.hexdigest(), dated


if __name__ == '__main__':
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for name in sys.argv[1:]:
        value, dated = stream_hash(name)
        print(f'{value}  {name}  ({dated} dated records)')
